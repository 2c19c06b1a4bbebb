# Input D of each spare flop in flops (names apart by spaces) moved from its tie-low onto the net
# in net, as a change that uses the flops would move it
BEGIN {
  count = split(flops, flop, " ")
}

/^NETS /, /^END NETS/ {
  for (i = 1; i <= count; i++) {
    term = " ( " flop[i] " D )"
    at = index($0, term)
    if (at) $0 = substr($0, 1, at - 1) substr($0, at + length(term))
  }
  if ($1 == "-" && $2 == net) {
    at = index($0, " " net " ") + length(net) + 1
    terms = ""
    for (i = 1; i <= count; i++) terms = terms " ( " flop[i] " D )"
    $0 = substr($0, 1, at - 1) terms substr($0, at)
  }
}

{
  print
}
