# Damaged power report

# Drop the last field of the first instance row
fault == "short" && NR == 2 { sub(/\t[^\t]*$/, "") }

# Give the first instance row a name that no netlist has
fault == "stranger" && NR == 2 { $0 = "u_nowhere.cell" substr($0, index($0, "\t")) }

{ print }
