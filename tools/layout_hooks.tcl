# SNAPSHOTS
# laypnr keeps a copy of the design, wiring included, under a name.
proc keep_wiring {name} {
  save_snapshot -replace $name
}

proc restore_wiring {name} {
  restore_snapshot $name
}

# SETUP REPAIR AND AREA
# laypnr's setup repair weighs each gain against the area it costs, and stops where a
# step gains less than it costs. This sets the area, in percent, that one percent of the
# period is worth, for a level with room to spare.
proc setup_area_per_period {ratio} {
  set_opt_config -area_per_period $ratio
}
