# The first clock leaf built for a spare flop, cut from the net that feeds it. The DEF is read
# twice, to find the leaf and then to write the DEF without its input's connection.
FNR == 1 {
  pass++
}

pass == 1 && $1 == "-" && $2 ~ /^clock_leaf_g[0-9]+$/ && leaf == "" {
  leaf = $2
}

pass == 2 {
  if (leaf != "") gsub(" \\( " leaf " A \\)", "")
  print
}
