# Units below the top stay modules, and everything inside them is flattened
setattr -mod -set keep_hierarchy 1 $::env(DESIGN_NAME)/c:* %M

# Arrays and ROMs become flip-flops and logic here, word by word, with the
# RTL's names. Inside synth, opt_mem_widen and memory_share widen and reorder
# the words, and memory_dff folds neighbouring registers into the ports, so the
# rtl check can no longer pair those registers with the RTL's.
memory_collect
memory_map

# The projector's twiddle lookups stay modules. Lane 0's index never reaches
# 2,048, so once flattened its two sine sign registers fold into a constant,
# which the rtl check can't pair with the RTL's registers.
setattr -mod -set keep_hierarchy 1 {ace_twiddle$ace.u_projector.*.u_twiddle}
