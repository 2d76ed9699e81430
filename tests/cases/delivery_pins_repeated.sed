# Pin order with ld_valid listed twice and ld_ready left out
/^ld_valid /p
/^ld_ready /d
