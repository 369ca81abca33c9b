# Every rising receive strobe gives T4 at once, so a short strobe after a good frame replaces its time
s/end else if (strobe_long) begin/end else if (strobe_rise) begin/
s/rx_time <= strobe_time;/rx_time <= sample_time;/
