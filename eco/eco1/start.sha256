886c9e6dac6c9256bd338d662d8761e4ddbd43d5926ef6328128de878bfdf110  release 1.3 top, final DEF
