# =============================================================================
# eco_moved_cell.awk
# Routed DEF with the first placed logic cell moved one site east
# =============================================================================

/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }

inside && !moved && $1 == "-" && $3 !~ /^(FILLER|DECAP|TAPCELL)/ && $0 ~ /\+ PLACED \(/ {
  for (field = 1; field <= NF; field++) {
    if ($field == "(" && $(field - 1) == "PLACED") {
      $(field + 1) = $(field + 1) + 54
      moved = 1
      break
    }
  }
}

{ print }
