# =============================================================================
# spare_garbled.awk
# DEF with the first spare cell's line cut before its end
# =============================================================================

/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }

inside && !cut && $1 == "-" && $2 ~ /^spare_[0-9]+_[0-9]+$/ { sub(/ \) [A-Z]+ ;$/, ""); cut = 1 }

{ print }
