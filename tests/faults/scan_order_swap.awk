# the instances at positions 100 and 102 of chain 5 exchanged; their parity is equal, so scan_out does not change
{ line[NR] = $0 }
$1 == "chain" { chain = $2 }
chain == 5 && $1 == "100" { first = NR }
chain == 5 && $1 == "102" { second = NR }
END {
  if (!first || !second) {
    print "no positions 100 and 102 in chain 5" > "/dev/stderr"
    exit 1
  }
  split(line[first], a, " ")
  split(line[second], b, " ")
  line[first] = "  " a[1] " " b[2] " " a[3] " " a[4] " " a[5]
  line[second] = "  " b[1] " " a[2] " " b[3] " " b[4] " " b[5]
  for (number = 1; number <= NR; number++) print line[number]
}
