# The read side counts as idle with a record still in its output register, as in a drain after a wgt_ready stall, so the copy follows before that record is filtered
s/ \&\& !landing \&\& !rec_valid;/ \&\& !landing;/
