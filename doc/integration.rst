Hekla-ERC integration
=====================

The block ``hekla_erc`` is a flat, routed hard macro on IHP SG13G2. Its
outline is 2030.40 x 2033.64 um with the northeast quarter cut out, so the
notch starts at (1015.20, 1016.82) um and the block is L-shaped. The views
below are all that the chip integrator needs to place, route and time it.
The function and the ports are described in "Hekla-ERC interface".

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/`` from the final layout
of ``make final``, which it brings up to date first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``hekla_erc.lef``
     - abstract of the block: outline, pins and routing blockages
   * - ``hekla_erc.gds``
     - layout of the block with the cells and SRAMs merged in
   * - ``hekla_erc.v``
     - final netlist, with fill, tie and clock tree cells
   * - ``hekla_erc_slow.lib``
     - timing model at 1.08 V, 125 C
   * - ``hekla_erc_typ.lib``
     - timing model at 1.20 V, 25 C
   * - ``hekla_erc_fast.lib``
     - timing model at 1.32 V, -40 C (SRAM at -55 C)
   * - ``hekla_erc_slow.spef``, ``hekla_erc_typ.spef``, ``hekla_erc_fast.spef``
     - extracted parasitics of the block's nets
   * - ``hekla_erc.sdc``
     - functional constraints of the block, as used for the timing models
   * - ``pin_order.csv``
     - pin order along each edge of the die

The kit's extraction rules hold a single process model, so the three SPEF
files carry the same parasitics and differ only in their header.

Timing models
-------------

Each corner is written by its own layout session, which loads only that
corner's Liberty for the cells and the SRAM, reads the final database,
extracts the routing and writes the SPEF and then the model. With several
corners loaded in one session the fast model takes the slow delays, so the
sessions must not be merged.

The models are made with the clock tree propagated and from the functional
constraints without their ``set_driving_cell`` lines, so the input slews of
the model come from the top's own drivers. The loads of the functional constraints (10 fF on every
output, 20 fF on the result outputs) are kept. The slow session also writes
the netlist, the abstract and the constraints as read, so ``hekla_erc.sdc``
has no driving cells either.

Note that the models leave out path exceptions that name ``-through`` or
``-to`` points. The bounds between ``clk`` and ``pclk`` are such exceptions.
These paths lie wholly inside the block and are signed off there.

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal2. They are horizontal straps, 5 um
wide at a pitch of 90 um for each net, with ``VDD`` and ``VSS`` 45 um apart.
Below the notch the straps run across the whole core, and above it across
the west half. The block has no supply pins on any other layer.

Pins
----

The signal pins are placed on the die edges as follows. The north edge
carries no pins.

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 10

   * - edge
     - ports
     - layer
     - pins
   * - west
     - ``pix_*``
     - Metal3
     - 69
   * - south
     - ``apb_*``, ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_*``,
       ``test_mode``
     - Metal2
     - 103
   * - east
     - ``res_*``
     - Metal3
     - 66
   * - notch west edge
     - ``map_data[33:0]``
     - Metal3
     - 34
   * - notch south edge
     - ``map_data[63:34]`` and the other ``map_*`` ports
     - Metal2
     - 35

``pin_order.csv`` lists one pin a line with the columns ``edge``, ``order``,
``pin``, ``layer``, ``x_um`` and ``y_um``. The coordinates are those of the
pin's centre in the block's own frame. The order counts from 1, from south
to north along the vertical edges and from west to east along the
horizontal ones. A copy is kept in ``doc/pin_order.csv``. It is generated
by ``scripts/pin_order.py`` from the final layout and must not be edited by
hand.

Clock latency
-------------

At the slow corner the mean insertion delay of ``clk`` inside the block is
1.986 ns over 6,174 registers, with a spread of 0.360 ns, and sign-off reads
a latency of 2.052 ns ("First routing of the full RTL", section "Clock
tree"). The mean insertion of ``pclk`` is 0.413 ns. The top must allow for
about 2 ns of ``clk`` insertion inside the block when it balances its own
tree, because the port budgets below are counted from the block's mean clock
arrival and not from the clock pin.

Port budgets
------------

Each budget is the largest delay allowed outside the block, counted from the
mean arrival of the port's clock at the block's registers. The smallest
delay is 0 ns in every case.

.. list-table::
   :header-rows: 1
   :widths: 24 30 12 17 17

   * - interface
     - ports
     - clock
     - input delay
     - output delay
   * - pixel stream
     - ``pix_*``
     - ``clk``
     - 3.5 ns
     - 3.5 ns
   * - map stream
     - ``map_*``
     - ``clk``
     - 3.1 ns
     - 3.1 ns
   * - result
     - ``res_*``
     - ``clk``
     - 4.8 ns
     - 4.8 ns
   * - APB3
     - ``apb_*``
     - ``pclk``
     - 9 ns
     - 9 ns

Resets and configuration
------------------------

The resets and their minimum length are given in "Hekla-ERC interface",
section "Resets", and the rules for changing the configuration between
passes in section "Configuration transfer". ``clk`` and ``pclk`` are
asynchronous to each other, so the top needs no timing relation between
them.
