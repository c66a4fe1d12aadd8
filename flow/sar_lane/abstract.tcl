read_db $env(LANE_BUILD)/3_3_place_dp.odb
write_abstract_lef -bloat_occupied_layers $env(LANE_BUILD)/sar_lane.lef
