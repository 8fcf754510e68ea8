# Stages that size cells without setting the flow's list of barred cells themselves
set_dont_use $::env(DONT_USE_CELLS)
