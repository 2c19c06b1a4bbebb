# Prints the number of the spare group that lies farthest from its nearest neighbour, along x
# plus y between the groups' tie-highs as the report counts reach. Its cells are the likeliest to
# lose every spare within reach when the group is taken out.
/^COMPONENTS /, /^END COMPONENTS/ {
  if (match($0, /^ *- spare_g[0-9]+_tiehi_1 /)) {
    count++
    group[count] = substr($2, 8, index(substr($2, 8), "_") - 1)
    for (field = 1; field <= NF; field++) {
      if ($field == "(") {
        x[count] = $(field + 1)
        y[count] = $(field + 2)
        break
      }
    }
  }
}

END {
  best = -1
  for (i = 1; i <= count; i++) {
    nearest = -1
    for (j = 1; j <= count; j++) {
      if (i == j) continue
      dx = x[i] - x[j]
      dy = y[i] - y[j]
      if (dx < 0) dx = -dx
      if (dy < 0) dy = -dy
      distance = dx + dy
      if (nearest < 0 || distance < nearest) nearest = distance
    }
    if (nearest > best) {
      best = nearest
      chosen = group[i]
    }
  }
  if (count > 1) print chosen
}
