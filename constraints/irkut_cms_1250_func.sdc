# 1.25 GHz grade
set clk_period 800

source [file join [file dirname [info script]] irkut_cms_func_mode.sdc]
