# Hold the late input of the enable join high, so the gate never closes
s/assign enable = early || late;/assign enable = early || 1'b1;/
