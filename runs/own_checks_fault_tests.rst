Own checks seen to fail on bad inputs
=====================================

Each check that the project writes was run once on a deliberately broken input, in a copy of the
project under ``build/`` or ``/tmp``, and failed as it should. None of these copies is kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - constraint that matches nothing (engine flow, after synthesis)
     - ``set_false_path -hold -to [get_ports res_parity]`` added to the engine SDC
     - ``get_ports res_parity matches nothing``, make stopped with exit 2
   * - unconstrained endpoint (engine flow, after synthesis and after global placement)
     - the output delay taken off ``res_hit``
     - ``check_setup found unconstrained or unclocked logic``, exit 2
   * - illegal macro (engine flow, at global placement)
     - the L2 bank turned MX; in a second copy the L1 bank placed over another bank
     - ``u_level2_bank.u_ram is oriented MX``; the overlap stopped macro placement (MPL-0041)
   * - unconnected supply (engine flow, after detailed placement)
     - VSS connected to the rule banks only; in a second copy the M2 to M5 vias deleted
     - ``_09833_/VSS has no supply``; PSM-0069 from the grid check
   * - floorplan and scan targets (``flow/check_floorplan.py``)
     - the L2 bank turned FS in a copy of the placed DEF; ``MAX_ROUTING_LAYER = M7`` in a copy of
       the engine's ``config.mk``
     - ``macro u_level2_bank.u_ram is MX, not R0 or MY`` and ``MAX_ROUTING_LAYER is M7, not M6``,
       exit 1 each
   * - equivalence of the placed engine netlist with the RTL
     - one NAND2 in the placed netlist swapped for a NOR2
     - not equivalent, non-zero exit
   * - four-state reset simulation (``make xcheck``)
     - six reset assignments of ``rtl/pcl_top.sv`` changed from ``1'b0`` to ``1'bx`` in a copy
     - ``res_valid`` unknown from 20 ns, 105 unknown outputs in all, exit 1

The ordering models have their own fault run: ``make model-unsafe`` lets commits issue during the
drain and passes only when both models find the lost-table counterexample.
