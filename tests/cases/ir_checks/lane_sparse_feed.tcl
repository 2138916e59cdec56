# Lane fed from every fourth M7 strap of the top
set bump_die {1211.76 237.06}
set bump_feeds {VDD {} VSS {}}
set lane_feeds {
  VDD {9.800 43.2}
  VSS {9.128 43.2}
}
