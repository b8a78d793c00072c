include = "signoff/rsp_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rsp_top/rsp_top.v"
def = "build/rsp_top/final.def"
gds = "build/rsp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsp_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "rsp_bank"
lef = "build/rsp_bank/abstract/rsp_bank.lef"
lib = { slow = "build/rsp_bank/abstract/rsp_bank_slow.lib", typical = "build/rsp_bank/abstract/rsp_bank_typ.lib", fast = "build/rsp_bank/abstract/rsp_bank_fast.lib" }
