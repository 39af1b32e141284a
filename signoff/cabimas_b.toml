include = "signoff/cabimas_b.limits.toml"
design = "design.json"
patience = 4

[files]
# Revision A's synthesized netlist, so that equivalence proves revision B equal to it
synth = "build/cabimas_a/1_synth.v"
odb = "build/cabimas_b/6_final.odb"
gds = "build/cabimas_b/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
