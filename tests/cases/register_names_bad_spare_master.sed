# expect: no RTL name: spare_0_flop$
# A flop of the enqueue queue named as cluster 0's spare flop while it keeps
# its own master, the LVT DFFHQNx1, where the mix has the RVT SDFHx1. It is
# no spare by the rule and carries no RTL name.
s/\\u_enq_queue\.entry_bytes\[15\]\[17\]\$_DFFE_PP_ /spare_0_flop /
