# Every cell that synthesis named by number is taken for a hold cell
s/^\(    - \)_\([0-9]*\)_ sg13g2_/\1hold_functional_\2 sg13g2_/
s/( _\([0-9]*\)_ /( hold_functional_\1 /g
