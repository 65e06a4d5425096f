# ECO 3: ECO 2 with the mends of two defects in the scheduler's handling of a sample restart while
# passes run, laid out anew by the release's flow. The design and bench are those of the patched
# copy that make eco3-src lays in build/eco3/src (register map revision 2, ECO 2's mends and
# eco/eco3_fixes.patch), and the layout is that copy's, built in build/eco3/flow. It meets the
# release's limits in full.
include = ["signoff/alness_trk.limits.toml", "signoff/alness_trk.power.toml"]
design = "build/eco3/design.json"
patience = 4

[files]
synth = "build/eco3/flow/results/ihp-sg13g2/alness_trk/base/1_3_synth.v"
odb = "build/eco3/flow/results/ihp-sg13g2/alness_trk/eco/6_final.odb"
gds = "build/eco3/flow/results/ihp-sg13g2/alness_trk/eco/6_final.gds"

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

# The kit's extra rules are left out, as a release of a block of over 10,000 cells leaves them out.
# They passed on r12's layout in 3 h 35 min and on r20's in 105 min, with two of their six parts
# running flat on one thread, against 17 to 80 minutes for the main rules in tiles.
[decks]
extra_rules = false

# Design review row S6, as in the release: without the generation check the wipe run must fail
[[fault]]
name = "bit_sync_without_generation_check"
patch = "tests/cases/faults/eco3_bit_sync_without_generation_check.patch"
fails = "bench:run/test=wipe"

# The mends of ECO 2, each undone alone: the bench run that tests the rule must fail
[[fault]]
name = "eco2_gate_request_drops_at_take"
patch = "tests/cases/faults/eco3_gate_request_drops_at_take.patch"
fails = "bench:run/test=reassign"

[[fault]]
name = "eco2_waiting_block_not_counted"
patch = "tests/cases/faults/eco3_waiting_block_not_counted.patch"
fails = "bench:run/test=reassign"

[[fault]]
name = "eco2_sweep_behind_waiting_command"
patch = "tests/cases/faults/eco3_sweep_behind_waiting_command.patch"
fails = "bench:run/test=reassign"

[[fault]]
name = "eco2_prefetched_lanes_not_muted"
patch = "tests/cases/faults/eco3_prefetched_lanes_not_muted.patch"
fails = "bench:run/test=reset_smp"

[[fault]]
name = "eco2_waiting_block_not_dropped"
patch = "tests/cases/faults/eco3_waiting_block_not_dropped.patch"
fails = "bench:run/test=reset_smp"

# The mends of ECO 3, each undone alone: the bench run that tests the rule must fail. Each fault is
# ECO 2's code at the mend, so its run also shows the test failing on ECO 2 as it stands.
[[fault]]
name = "eco3_next_block_prefetch_muted"
patch = "tests/cases/faults/eco3_next_block_prefetch_muted.patch"
fails = "bench:run/test=reset_smp"

[[fault]]
name = "eco3_waiting_command_at_muted_prefetch"
patch = "tests/cases/faults/eco3_waiting_command_at_muted_prefetch.patch"
fails = "bench:run/test=reset_smp"

[[fault]]
name = "eco3_waiting_start_decided_after_cut"
patch = "tests/cases/faults/eco3_waiting_start_decided_after_cut.patch"
fails = "bench:run/test=reset_smp"
