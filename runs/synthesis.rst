First synthesis
===============

The first synthesis of the full RTL (run synth-1) was made to count the cells
and check the plan's size. OpenROAD-flow-scripts synthesized at the slow corner
with LVT, RVT and SLVT cells, an empty adder map and the ABC script that maps for
delay. The flow keeps each unit's reset leaf register and both port reset
synchronizers apart, because flat synthesis had merged them into single
registers.

.. code-block:: text

       70874 2.83E+04 cells
      Chip area for module '\asrc': 28251.048680

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 70,874 (66,883 without buffers and ties)
   * - flops
     - 9,869, of which 10 are the asynchronous-clear flops of 5 reset synchronizers
   * - clock gates
     - 6 ICGx4
   * - standard-cell area
     - 8,705 um²
   * - macro area
     - 19,902 um²
   * - SLVT share
     - 18.0% of instances
   * - worst slack, ideal clocks, no wires
     - +230 ps (``m_ready`` into the output FIFO)

The planned size of about 50,000 instances was an estimate. The measured count
is 70,874 cells, within the locked ceiling of 100,000, so ``TERMS`` stays at 64
and the specification now states the measured count. The standard-cell area is
close to twice the plan's 4,500 um², which sets the outline at 52%
utilization to a core of 247.54 by 222.48 um.

The two ABC scripts were compared on the same RTL. The speed script gave 64,242
cells and 9.7% SLVT, with 581 register-to-register endpoints within 300 ps of
the period and the worst at +181 ps. The script that maps for delay left no
register-to-register path within 300 ps, for 10% more cells, and was kept.
