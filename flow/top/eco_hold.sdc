# Hold margin at the slices' clock pins, read by the ECO round alone.
#
# The top's hold repair reads the slice's timing view, which meets a pin as
# soon as the slice's own registers are safe. The slice's budgets ask more:
# every input must arrive no earlier than its minimum budget (-30 ps on the
# west inputs, 0 on the credit and reset) after the slice's mean clock. The
# slice's hold repair leaves its input paths up to 59.4 ps of hold beyond
# that budget (in_slot_slice; 57.4 ps on in_desc_data), so the view lets the
# top deliver up to that much earlier than the budget, and the stations at
# the west end, clocked ahead of the slices, did: in_desc_data reached
# u_slice2 30.4 ps before the slice's mean clock. With 30 ps beyond the
# clock's own 8 ps at the slices' clock pins and the repair's own margin of
# 5 ps, every slice input keeps 35 ps of slack in the view, and so arrives
# at least 35 - 59.4 = -24.4 ps after the slice's mean clock: 5.6 ps inside
# the west inputs' budget, and 16 ps inside the others' (their paths keep at
# most 19 ps beyond their budgets).
set_clock_uncertainty -hold 38 [get_pins {u_slice*/clk}]
