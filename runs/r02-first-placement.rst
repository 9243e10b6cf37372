R02 first placement of the full design
======================================

The full RTL at two lanes was taken through synthesis, floorplan, scan flop swap, power grid, global placement, scan stitching and detailed placement with repair of slew and capacitance (``make place``, 8 threads, under a minute for the placement stages). Timing is with ideal clocks at the slow corner, 5% OCV and uncertainty, scan flops in.

.. code-block:: text

   cells 137512, registers 14881, area 3620649.9 um2 (synthesis)
   core 2840.6 x 2184.8 um, 63.2% by the placer (macros counted with the cells)
   worst slack max -0.55, tns max -4.01, worst slack min -0.67

The worst setup paths are the gain-accumulator multiplies of the lanes (``g_lane[1].u_lane.x_operand_imag`` to ``cx_imag4``, an 18 x 20 product in one stage inside the three-cycle accumulator loop), 0.17 ns beyond the placement target of -0.38 ns. Hold is before the tree and is not judged here. A chain of about 25 buffers was built on the adapter reset net by repair.

The placer's figure of 63.2% counts the macros with the cells. By the specification's definition (standard cells over the core less the macros) the placement stood at 49.2%, well below the target, so the projection of the final area (scan netlist plus 20% plus the hold reserve) was too generous. Run R03 measured what the tree and repair add and re-derived the core.

.. image:: r02-placed.png
   :width: 600
