# the hold arcs of ahb_haddr[10] 20 ps smaller and both clock-to-output arcs of ahb_hresp 20 ps sooner,
# since a late path takes the larger of the two
/^ *pin\("/ {
  pin = $0
  sub(/^ *pin\("/, "", pin)
  sub(/"\).*$/, "", pin)
}
/^ *timing\(\) *\{/ {
  kind = ""
}
/^ *timing_type :/ {
  kind = $3
  sub(/;$/, "", kind)
}
/^ *(cell_rise|cell_fall|rise_constraint|fall_constraint)\(/ {
  shift = 0
  if (pin == "ahb_haddr[10]" && kind == "hold_rising") shift = -20
  if (pin == "ahb_hresp" && kind == "rising_edge") shift = -20
}
/^ *\}/ {
  shift = 0
}
shift != 0 && /^ *(values\(|")/ {
  rest = $0
  line = ""
  while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
    line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + shift)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}
{ print }
