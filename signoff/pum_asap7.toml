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
