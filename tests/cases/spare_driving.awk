# =============================================================================
# spare_driving.awk
# DEF with the output of a free spare inverter on a logic net
# =============================================================================

# A first read of the file picks the spare, an inverter whose input is on a
# tie net and whose output is open, and the first logic net.
BEGIN {
  while ((getline line < ARGV[1]) > 0) {
    count = split(line, word, " ")
    if (line ~ /^COMPONENTS /) { section = "components" }
    else if (line ~ /^NETS /) { section = "nets" }
    else if (line ~ /^END (COMPONENTS|NETS)/) { section = "" }
    else if (section == "components" && word[1] == "-" && word[2] ~ /^spare_[0-9]+_[0-9]+$/ && word[3] ~ /^INVx1_/) {
      order[++inverters] = word[2]
    } else if (section == "nets") {
      if (word[1] == "-") {
        net = word[2]
        if (target == "" && net !~ /^spare_/) { target = net }
      }
      for (field = 1; field + 3 <= count; field++) {
        if (word[field] == "(" && word[field + 3] == ")") {
          if (word[field + 2] == "Y") { driving[word[field + 1]] = 1 }
          if (word[field + 2] == "A" && net ~ /^spare_[0-9]+_low$/) { tied[word[field + 1]] = 1 }
        }
      }
    }
  }
  close(ARGV[1])
  for (number = 1; number <= inverters && chosen == ""; number++) {
    if ((order[number] in tied) && !(order[number] in driving)) { chosen = order[number] }
  }
  pin = "( " chosen " Y )"
  section = ""
}

/^NETS / { section = "nets" }
/^END NETS/ { section = "" }

chosen != "" && section == "nets" && $1 == "-" && $2 == target {
  position = index($0, "- " target " ") + length(target) + 3
  $0 = substr($0, 1, position - 1) pin " " substr($0, position)
}

{ print }
