# While the synchronized strobe is low the length counter holds 2, so a strobe already high when the synchronizer settles counts on to a T4
/end else if (!strobe) begin/{
n
s/strobe_length <= '0;/strobe_length <= 4'd2;/
}
