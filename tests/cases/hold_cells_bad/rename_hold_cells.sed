# Hold cells under another name
s/^\( [A-Za-z0-9_]* \)hold\([0-9][0-9]*\) (/\1repair\2 (/
