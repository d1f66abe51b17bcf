# SNAPSHOTS
# laypnr keeps a copy of the design, wiring included, under a name.
proc keep_wiring {name} {
  save_snapshot -replace $name
}

proc restore_wiring {name} {
  restore_snapshot $name
}
