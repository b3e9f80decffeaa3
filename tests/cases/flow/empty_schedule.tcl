# Empty schedule step

puts "schedule step: no edits"
