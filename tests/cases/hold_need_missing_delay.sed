# the second buffer of the table loses its delay line
3d
