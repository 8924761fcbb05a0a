# =============================================================================
# spare_removed.awk
# DEF with the first spare cell taken out
# =============================================================================

/^COMPONENTS [0-9]+ ;$/ { print "COMPONENTS " ($2 - 1) " ;"; inside = 1; next }
/^END COMPONENTS/ { inside = 0 }

inside && !removed && $1 == "-" && $2 ~ /^spare_[0-9]+_[0-9]+$/ { removed = 1; next }

{ print }
