include = ["signoff/alness_trk.limits.toml", "signoff/alness_trk.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/alness_trk/base/1_3_synth.v"
odb = "build/flow/results/ihp-sg13g2/alness_trk/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/alness_trk/eco/6_final.gds"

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

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
