# Group 05's first NAND moved one site (0.48 um) to the right
/^COMPONENTS /, /^END COMPONENTS/ {
  if ($2 == "spare_g05_nand2_1") {
    for (field = 1; field < NF; field++) {
      if ($field == "(") {
        $(field + 1) += 480
        break
      }
    }
  }
}

{
  print
}
