# Frames carry a T1 three sample cycles older than the cycle they are loaded in
s/payload <= {sample_time,/payload <= {sample_time - 48'd3,/
