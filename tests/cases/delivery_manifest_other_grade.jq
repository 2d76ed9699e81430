# Manifest that names the other grade and its level
.grade |= (if . == "1ghz" then "800mhz" else "1ghz" end)
| .level |= (if . == "latina_lsu_1ghz" then "latina_lsu" else "latina_lsu_1ghz" end)
