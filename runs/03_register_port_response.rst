Register port response path
===========================

A placement of the top on interim partition views showed ``ahb_hreadyout`` and ``ahb_hresp`` missing by 155 to 269 ps.
Both depended on ``ahb_hwdata[0]`` in the same cycle, because a START is refused only when its write data has the START bit set.
With 0.9 ns of input and 0.9 ns of output delay in a 2.0 ns period, the path had under 200 ps for a round trip from the south pins to the register block in row 3, about 100 um away.

We gave writes to CONTROL one wait state, in which the refusal is decided from the write data, so both response pins come straight from flops and have 1.1 ns.
Every other transfer keeps its zero-wait OKAY or its two-cycle ERROR.
The interface specification and the testbench's AHB-Lite master follow the new rule, and all eleven runs pass.
