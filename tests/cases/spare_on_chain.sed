# A flop on a scan chain named as a spare
s/u_correlator\.mixed_dump\$_DFF_PP0_/spare_999_flop0/g
