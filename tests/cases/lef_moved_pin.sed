# shifts the first pin shape of the abstract, which the outline and pin comparison must miss
0,/^ *RECT /s/RECT  *\([0-9.-]*\) /RECT 1\1 /
