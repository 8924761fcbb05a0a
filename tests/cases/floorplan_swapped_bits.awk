# =============================================================================
# floorplan_swapped_bits.awk
# Placed DEF with smp_data[3] and smp_data[4] swapped
# =============================================================================

# First pass collects each pin's placement line, second pass swaps the two.
FNR == NR {
  if ($1 == "-") { pin = $2 }
  if ($1 == "+" && ($2 == "PLACED" || $2 == "FIXED")) { placed[pin] = $0 }
  next
}

$1 == "-" { pin = $2 }

$1 == "+" && ($2 == "PLACED" || $2 == "FIXED") && pin == "smp_data[3]" { print placed["smp_data[4]"]; next }
$1 == "+" && ($2 == "PLACED" || $2 == "FIXED") && pin == "smp_data[4]" { print placed["smp_data[3]"]; next }

{ print }
