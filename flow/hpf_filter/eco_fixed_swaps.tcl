# Threshold-voltage swaps that the timing ECO applies after its own
#
# flow/eco_apply.tcl sources this file after eco_swaps.tcl. Each swap mends a
# miss that the sign-off run of hpf_filter-r16 found and the flow's own
# extraction did not (it read setup +11.7 ps there). The flavours share
# outline and pins, so no wire changes.

# setup -2.4 ps at SS (func, mbist): cfg_valid to u_config.address[0], the
# last gate of the path (AO21x1, RVT) to SLVT. The hold of that pin has
# 38 ps at FF.
swap _38541_ AO21x1_ASAP7_75t_SL

# hold -0.7 and -0.4 ps at FF (every mode): fv_data[1011] to
# g_lane[3].u_queue.g_entry[0] and [1].value[243], through the port buffer
# input78 (BUFx2, LVT) to RVT. Setup at those pins has 176 ps at SS.
swap input78 BUFx2_ASAP7_75t_R
