source constraints/func.sdc

# no path of the hclk group is left to excerpt
set_false_path -from [get_clocks hclk]
set_false_path -to [get_clocks hclk]
