# Abstract LEF of the routed block
read_db $::env(BUILD)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN_TOP).lef
