# The read pins of one revision bit (bit, 0 to 7) moved from its tie-low's net to its tie-high's,
# which sets the bit as a metal-only change does. The DEF is read twice, to find the read pins
# and then to write the DEF with them moved. It assumes that each net's pins are on its first line.
FNR == 1 {
  pass++
  low = "gen_revision\\[" bit "\\].u_bit.u_low L_LO )"
  high = "gen_revision\\[" bit "\\].u_bit.u_high L_HI )"
}

/^NETS /, /^END NETS/ {
  if (pass == 1 && index($0, low)) {
    at = index($0, low) + length(low)
    rest = substr($0, at)
    cut = index(rest, " +")
    reads = cut ? substr(rest, 1, cut - 1) : rest
  }
  if (pass == 2 && index($0, low) && reads != "") {
    at = index($0, reads)
    $0 = substr($0, 1, at - 1) substr($0, at + length(reads))
  }
  if (pass == 2 && index($0, high) && reads != "") {
    at = index($0, high) + length(high)
    $0 = substr($0, 1, at - 1) reads substr($0, at)
  }
}

pass == 2 {
  print
}
