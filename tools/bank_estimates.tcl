# Wire estimates from the extraction rules

# The default wire values put about 0.3 ns more on short paths into the SRAMs
# than extraction finds, which hid hold misses there until the final timing.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
