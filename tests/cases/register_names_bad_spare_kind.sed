# expect: no RTL name: spare_0_flop_q$
# A flop of the enqueue queue with the mix's flop master and a spare's form of
# name, whose kind flop_q is not in the mix. It is no spare by the rule and
# carries no RTL name.
s/DFFHQNx1_ASAP7_75t_L \\u_enq_queue\.entry_bytes\[15\]\[17\]\$_DFFE_PP_ /SDFHx1_ASAP7_75t_R spare_0_flop_q /
