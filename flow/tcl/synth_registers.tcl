# register arrays
# Map them before synthesis can widen or share their ports, so that every word
# keeps the name that it has in the RTL.
memory_collect
memory_map

# one flip-flop a bit
# wreduce and fsm leave single-bit flip-flops alone, so no state is recoded and
# no bits of a vector are merged.
simplemap {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$aldff} {t:$aldffe} {t:$dffsr} {t:$dffsre}

# equal registers
# The lane resets and strobes have one flop per lane on purpose, and the others
# equal a register elsewhere. Kept apart, each has a partner in the rtl check.
setattr -set keep 1 w:lane_core_srst_n_q w:lane_tx_srst_n_q %u w:txl_write %u w:issued_vc_q %u w:flush_q %u w:plan_empty_q %u w:read_vc_q %u w:ev_realign %u {%ci1:+[Q]} {t:$_*FF*_} %i

# registers that never leave their reset value
# The destriper's word count steps by four from a reset of zero, so its two low
# bits stay 0, and synthesis dropped the lowest; the rtl check, which starts
# the RTL's registers free, then found the packet length and its legality
# different from a start with that bit set. Kept, the bits have a partner in
# the netlist.
setattr -set keep 1 w:words_q {%ci1:+[Q]} {t:$_*FF*_} %i
