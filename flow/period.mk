# The core period in ps that the layouts of both levels are made against.
# One layout of each level serves both grades: it is made against the
# 1.25 GHz grade's 800 ps and judged at 851 ps and at 800 ps. The
# constraints read the period from CLK_PERIOD_PS, and a check that judges
# the other grade sets it on its own command line.
LAYOUT_PERIOD_PS := 800
GRADE_PERIODS_PS := 851 800
export CLK_PERIOD_PS := $(LAYOUT_PERIOD_PS)
