# Sets the insertion of the first enable pin in a placed scan enable report to 455 ps
2s/\t[0-9.]*$/\t455.0/
