# Reject the input, as an engine does on a defect of the export

proc policy {call} {
  return [dict create fail "negative cycle among hard terms (planted by the test)"]
}
