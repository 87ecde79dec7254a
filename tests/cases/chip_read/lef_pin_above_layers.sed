# res_valid moved up to M8, above the signal layers
/^  PIN res_valid$/,/^  END res_valid$/ s/LAYER M4 ;/LAYER M8 ;/
