# adds 10 mW of internal power to one cell macro, and as much to its total, so the groups no longer add up to the
# sign-off's figures while the macro's own parts still do
BEGIN { FS = "\t"; OFS = "\t" }
$1 == "u_buffer.g_bank[0].u_cell_bank.u_high" { $3 = sprintf("%.17g", $3 + 0.01); $6 = sprintf("%.17g", $6 + 0.01) }
{ print }
