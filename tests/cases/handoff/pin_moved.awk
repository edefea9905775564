# Deliberate fault: the map-done valid input moves one M6 track (0.064 um) north along the notch edge
$0 == "  PIN md_valid" { inside = 1 }
inside && $1 == "RECT" { $3 += 0.064; $5 += 0.064 }
$0 == "  END md_valid" { inside = 0 }
{ print }
