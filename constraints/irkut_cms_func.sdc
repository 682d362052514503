# 1.0 GHz grade
set clk_period 1000

source [file join [file dirname [info script]] irkut_cms_func_mode.sdc]
