set eco_start_db $::env(ECO_START_DB)
set eco_map_dir $::env(ECO_MAP_DIR)
set eco_net_prefix eco2_
