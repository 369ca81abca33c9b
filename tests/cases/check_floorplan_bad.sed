# A placed design that the floorplan check must refuse: u_wgt turned by
# 90 degrees, and the first standard cell moved into the notch.
s/^\(    - u_wgt\.u_macro [A-Za-z0-9_]* + FIXED ( [0-9]* [0-9]* )\) [A-Z]* ;$/\1 W ;/
0,/^    - \([^ ]*\) \(sg13g2_[a-z0-9_]*\) + PLACED ( [0-9]* [0-9]* ) [A-Z]* ;$/s//    - \1 \2 + PLACED ( 1500000 100000 ) N ;/
