include = "signoff/menard_top.limits.toml"
design = "designs/menard_top.json"

[files]
synth = "build/menard_top/1_synth.v"
odb = "build/menard_top/6_final.odb"
gds = "build/menard_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/menard_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/menard_top.scan_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "menard_codec"
lef = "build/menard_codec/handoff/menard_codec.lef"
gds = "build/menard_codec/6_final.gds"
lib = { slow = "build/menard_codec/handoff/menard_codec_SS.lib", typical = "build/menard_codec/handoff/menard_codec_TT.lib", fast = "build/menard_codec/handoff/menard_codec_FF.lib" }
