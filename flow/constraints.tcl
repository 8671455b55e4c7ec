# A stage loads the constraints as they were written at the floorplan, which name cells that the scan swap
# and the chains have since replaced or added, so the project's own file is read again over them.
read_sdc $::env(IBUF_SDC)
