# The flow's timing repair after placement reads no dont-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)
