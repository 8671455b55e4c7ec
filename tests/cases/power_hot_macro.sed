# adds 10 mW of internal power to one cell macro, so the groups no longer add up to the sign-off's figures
s/^\(u_buffer\.g_bank\[0\]\.u_cell_bank\.u_high\tfakeram7_256x256\t\)[^\t]*\t\([^\t]*\t[^\t]*\t\)[^\t]*$/\10.013797655226662755\t\20.013966804964875337/
