# overflow after the router's global route, from its log
# An edge short of tracks fails. An edge over the adjusted capacity with free
# tracks left (GRT-9010, "all have free tracks") is counted, and the last
# such count after repair must not exceed allowed_edges.
/^global_route / { routes++ }
/^Total / { totals++; final = $NF }
/GRT-9010/ {
  reports++
  over = $3
  if ($0 !~ /all have free tracks/) {
    short++
  }
}
END {
  if (!routes || !totals) {
    print "overflow: no global route in the log"
    exit 1
  }
  printf "overflow: %d edges over the adjusted capacity after repair (allowed %d), first route %d, edges short of tracks %d\n", \
    over + 0, allowed_edges, final + 0, short + 0
  exit (short > 0 || over + 0 > allowed_edges || final + 0 > allowed_edges)
}
