# Sets the insertion of the first enable pin in a placed scan enable report to 600 ps, past either grade's target
2s/\t[0-9.]*$/\t600.0/
