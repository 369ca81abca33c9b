# Spare cluster 092, over the units at half pitch, taken out of a placed DEF
/^ *- spare_092_[a-z0-9]* sg13g2_/d
s/( spare_092_[a-z0-9]* [A-Z_0-9]* )//g
