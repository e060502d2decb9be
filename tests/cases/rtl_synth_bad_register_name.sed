# Give the drain flag's flop a name that the RTL does not have
# expect: ^rtl_synth: unmatched register only in the RTL: cfg_drain_q
s/\\cfg_drain_q\$/\\cfg_drain_spare$/
