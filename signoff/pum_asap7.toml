include = "signoff/pum_asap7.limits.toml"
design = "designs/pum_asap7.json"

[files]
synth = "build/pum_asap7/synth/almere_pum.v"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { KIT = "asap7" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { KIT = "asap7" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# port budgets in scan shift, where the stream and the register interface are idle
[[timing.port]]
name = "tower_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 45]
output_pct = [0, 45]
