# Netlist cut inside a hold cell

# Stop after the first line of the first hold cell
/^ [A-Za-z0-9_]+ hold[0-9]+ \(/ { print; exit }
{ print }
