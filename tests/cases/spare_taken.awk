# =============================================================================
# spare_taken.awk
# DEF with one input of a free spare NAND moved onto a logic net
# =============================================================================

# A first read of the file picks the spare, whose B input is still on its
# tie net, and the first logic net.
BEGIN {
  while ((getline line < ARGV[1]) > 0) {
    count = split(line, word, " ")
    if (line ~ /^COMPONENTS /) { section = "components" }
    else if (line ~ /^NETS /) { section = "nets" }
    else if (line ~ /^END (COMPONENTS|NETS)/) { section = "" }
    else if (section == "components" && word[1] == "-" && word[2] ~ /^spare_[0-9]+_[0-9]+$/ && word[3] ~ /^NAND2/) {
      nand[word[2]] = 1
    } else if (section == "nets") {
      if (word[1] == "-") {
        net = word[2]
        if (target == "" && net !~ /^spare_/) { target = net }
      }
      for (field = 1; chosen == "" && net ~ /^spare_[0-9]+_low$/ && field + 3 <= count; field++) {
        if (word[field] == "(" && (word[field + 1] in nand) && word[field + 2] == "B" && word[field + 3] == ")") {
          chosen = word[field + 1]
          tie = net
        }
      }
    }
  }
  close(ARGV[1])
  pin = "( " chosen " B )"
  section = ""
}

/^NETS / { section = "nets" }
/^END NETS/ { section = "" }

section == "nets" && $1 == "-" { net = $2 }

chosen != "" && section == "nets" && net == tie && index($0, pin) {
  position = index($0, pin)
  $0 = substr($0, 1, position - 1) substr($0, position + length(pin) + 1)
}

chosen != "" && section == "nets" && $1 == "-" && $2 == target {
  position = index($0, "- " target " ") + length(target) + 3
  $0 = substr($0, 1, position - 1) pin " " substr($0, position)
}

{ print }
