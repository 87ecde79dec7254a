# res_valid moved down to M1, which runs along the right edge
/^  PIN res_valid$/,/^  END res_valid$/ s/LAYER M4 ;/LAYER M1 ;/
