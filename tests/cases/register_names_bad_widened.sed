# expect: flops carry no RTL name
# One flop of the enqueue queue named as a widened memory word names it: bit
# 287 of word 0, which holds entry 15, bit 17, when 16 entries share a word.
s/\\u_enq_queue\.entry_bytes\[15\]\[17\]\$_/\\u_enq_queue.entry_bytes[0][287]$_/
