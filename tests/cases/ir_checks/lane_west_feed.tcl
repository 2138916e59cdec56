# Lane fed only at the west end of each M6 supply pin
set bump_die {1211.76 237.06}
set bump_pad 20.0
set bump_feeds {VDD {} VSS {}}
set lane_feeds {
  VDD {9.800 1000.0}
  VSS {9.128 1000.0}
}
