# Four-lane derivative (48 channels, nine SRAM macros). The design and bench are those of the
# copy that make l4-src lays in build/l4/src, and the layout is the derivative's own. Its supply
# sources join the include list once make l4-power-sources has read its routed database.
include = ["signoff/alness_trk_l4.limits.toml"]
design = "build/l4/design.json"
# Every tool's time-out at eight times its default. At four, the mutants check could not decide in
# time that control mutant 102 (the case match of ME_WB_CHECK stuck at 1 in u_scheduler.wb_ok)
# changes no output, on the loaded CI machine at 5b88f83 and in two loaded local runs, and left
# it a survivor, which took the control draw to 13 of 20 against a bar of 14. At eight the same
# check, run beside the ECO 2 sign-off run, proved it equivalent and caught 14 of 20.
patience = 8

[files]
synth = "build/l4/flow/results/ihp-sg13g2/alness_trk_l4/base/1_3_synth.v"
odb = "build/l4/flow/results/ihp-sg13g2/alness_trk_l4/eco/6_final.odb"
gds = "build/l4/flow/results/ihp-sg13g2/alness_trk_l4/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alness_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alness_trk_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_smp_out", "scan_ring_out*", "scan_core_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after the first placement"

# Clock-domain crossings, as the specification's crossing table lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.wptr_gray", "u_capture.reset_req", "u_scheduler.smp_reset_ack"]
reason = "sample ring: the Gray write pointer and the capture side's reset request into clk_core, and the core's reset acknowledge into clk_smp, each through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_queue.w_gray", "u_cmd_queue.r_gray", "u_cmd_queue.r_bin[2]", "u_cmd_queue.w_req", "u_cmd_queue.w_ack", "u_cmd_queue.r_req", "u_cmd_queue.r_ack"]
reason = "command queue from clk_ring to clk_core: Gray pointers (synthesis keeps the read pointer's top bit, equal in Gray and binary, as r_bin[2]) and the reset request and acknowledge of each side"

[[crossing]]
scheme = "synchroniser"
from = ["u_resp_queue.w_gray", "u_resp_queue.r_gray", "u_resp_queue.w_req", "u_resp_queue.w_ack", "u_resp_queue.r_req", "u_resp_queue.r_ack"]
reason = "response queue from clk_core to clk_ring: Gray pointers and the reset request and acknowledge of each side"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_queue.store"]
to = ["u_regs.addr", "u_regs.data", "u_regs.is_read"]
reason = "command queue words, written in clk_ring and read in clk_core only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_resp_queue.store"]
to = ["u_ring_node.entry_data", "u_ring_node.out_data"]
reason = "response queue words, written in clk_core and read in clk_ring only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
modes = ["func"]
reason = "clk_core reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_smp_reset.held", "u_smp_reset.meta"]
modes = ["func"]
reason = "clk_smp reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.held", "u_ring_reset.meta"]
modes = ["func"]
reason = "clk_ring reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Registers that synthesis removes or merges, so that the check against the RTL has no partner
# for them (the synthesis keeps state encodings and memory read registers, SYNTH_ARGS in
# flow/config.mk, so that everything else is matched by name)
[[retimed]]
registers = ["u_wipe.history_count[0]", "u_wipe.entry_index[0]", "u_wipe.entry_index[1]", "u_wipe.entry_index[2]", "u_wipe.nav_remainder[0]", "u_wipe.nav_remainder[1]", "u_wipe.nav_remainder[2]", "u_wipe.nav_remainder[3]"]
reason = "history_count is only ever 19 or 1, so its bit 0 is a constant 1; entry_index[2:0] always equals history_addr[2:0], since the slot bases are multiples of 40, and synthesis merges the two; nav_remainder[3:0] is never read, since the divisor it is compared with is a multiple of 16. What these bits feed rests on the random runs"

# The kit's extra rules are left out, as the releases leave them out at this size. They passed on
# r20's GDS in 105 min and on r21's in 121 min, with two of their six parts running flat on one
# thread, against 17 to 80 minutes for the main rules in tiles.
[decks]
extra_rules = false

# Design review row S6 on the derivative's copy: without the generation check the bench's wipe
# run must fail at the assertion at the end of trk_bit_sync.
[[fault]]
name = "bit_sync_without_generation_check"
patch = "tests/cases/faults/l4_bit_sync_without_generation_check.patch"
fails = "bench:run/test=wipe"
