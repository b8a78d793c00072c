include = "signoff/rsp_bank.limits.toml"
design = "designs/rsp_bank.json"

[files]
synth = "build/synth/rsp_bank/rsp_bank.v"
def = "build/rsp_bank/final.def"
gds = "build/rsp_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsp_bank.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rsp_bank.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.28568]
output_ns = [0.0, 4.28568]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
