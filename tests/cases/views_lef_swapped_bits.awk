# =============================================================================
# views_lef_swapped_bits.awk
# Abstract with smp_data[3] and smp_data[4] swapped
# =============================================================================

# First pass collects each pin's RECT line, second pass swaps the two.
FNR == NR {
  if ($1 == "PIN") { pin = $2 }
  if ($1 == "RECT" && pin != "") { rect[pin] = $0 }
  if ($1 == "END" && $2 == pin) { pin = "" }
  next
}

$1 == "PIN" { pin = $2 }
$1 == "END" && $2 == pin { pin = "" }

$1 == "RECT" && pin == "smp_data[3]" { print rect["smp_data[4]"]; next }
$1 == "RECT" && pin == "smp_data[4]" { print rect["smp_data[3]"]; next }

{ print }
