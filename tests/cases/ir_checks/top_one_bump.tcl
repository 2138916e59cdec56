# Top fed from one bump a rail, both in the west corner
set bump_die {1211.76 237.06}
set bump_pad 20.0
set bump_feeds {
  VDD {{29.280 11.530} {29.280 15.530} {29.280 19.530} {29.280 23.530} {29.280 27.530}}
  VSS {{26.680 51.130} {26.680 55.130} {26.680 59.130} {26.680 63.130} {26.680 67.130}}
}
set lane_feeds {
  VDD {9.800 10.8}
  VSS {9.128 10.8}
}
