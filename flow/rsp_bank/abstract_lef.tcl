# Bank LEF abstract
read_db $::env(ODB)
write_abstract_lef $::env(ABSTRACT_DIR)/rsp_bank.lef
puts "abstract: wrote $::env(ABSTRACT_DIR)/rsp_bank.lef"
