# ECO stage change list of release 2.0's routed block (run release-2.0). It names
# cells of that layout only: at commit e547a0b it is flow/eco_changes.txt, which
# make eco applies there.

# net9216 (95 loads, most of its slew in the wire) reached 324 ps at FF against the
# 320 ps limit; a BUFx24 takes it to 311 ps
size place9219 BUFx24_ASAP7_75t_L

# delaybuf_12_core_clk drives six leaf buffers 40 um away whose inputs reached 61.5 ps
# at SS against the 60 ps clock-pin limit. Sized in place, a BUFx24 in LVT gave 54.5
# ps, but the ECO moves it 3.6 um further from the leaves and reroutes the net, which
# left 61.6 ps; in SLVT on that route it gives 59.0 ps and the leaves 5 ps earlier.
size delaybuf_12_core_clk BUFx24_ASAP7_75t_SL
