# Moves every shape of one pin of a LEF abstract (awk -v pin=NAME -v dx=UM
# -v dy=UM)

$0 == "  PIN " pin { in_pin = 1 }
in_pin && $0 == "  END " pin { in_pin = 0 }

in_pin && $1 == "RECT" {
  printf "        RECT  %g %g %g %g ;\n", $2 + dx, $3 + dy, $4 + dx, $5 + dy
  moved++
  next
}

{ print }

END {
  if (!moved) {
    print "no shape of " pin " moved" > "/dev/stderr"
    exit 1
  }
}
