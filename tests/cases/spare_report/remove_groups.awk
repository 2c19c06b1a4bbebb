# Spare groups matching the expression in group (07, or [0-9][0-9] for all) taken out with their
# nets. The DEF is read twice, to count the entries and then to write it with corrected counts.
FNR == 1 {
  pass++
  section = ""
  dropping = 0
}

/^COMPONENTS [0-9]+ ;/ || /^NETS [0-9]+ ;/ {
  section = $1
  if (pass == 2) {
    print section, $2 - removed[section], ";"
    next
  }
}
/^END (COMPONENTS|NETS)/ {
  section = ""
}

section != "" && $0 ~ ("^ *- spare_g(" group ")_") {
  dropping = 1
  if (pass == 1) removed[section]++
}

{
  if (pass == 2 && !dropping) print
  if (dropping && $0 ~ /;[ \t]*$/) dropping = 0
}
