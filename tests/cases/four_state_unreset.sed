# Two faults for the four-state check's self-test: pred_valid keeps its own value,
# so it never leaves the unknown start state, and reg_ack is held through the
# register reset instead of being cleared
s/pred_valid <= live;/pred_valid <= live | pred_valid;/
s/reg_ack <= 1'b0;/reg_ack <= reg_ack;/
