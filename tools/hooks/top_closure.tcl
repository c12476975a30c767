# Top from the tree on (record r029): setup repair gives slack beyond the target for area, and estimates
# are made from the kit's extraction rules, since the platform's layer values read Metal5 at under half
# of what extraction finds and recovery then took long wires' repeaters down.
set_opt_config -spend_slack 1
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
