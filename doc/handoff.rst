===========================
Sangay-TSN hand-off views
===========================

1 Views
=======

The chip is handed to integration as the views below, all made from the final layout
database by ``make handoff`` into ``$(CHIP)/handoff`` (``HANDOFF`` names another
folder). Nothing in the folder is kept in the repository. The figures in this document
come from the layout of run 011. Runs 012, 015, 017 and 018 (releases 1.2 to 1.4)
repeat that layout, and run 018 gave the same model differences (18.2, 10.6 and 4.7 ps).

The following table lists each view, how it is made and what it leaves out.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - File
     - Made by
     - Leaves out
   * - ``sangay_chip.gds``
     - Copy of the layout's final GDS (``make gds``): cells, SRAMs and pads from the
       kit, the kit's seal ring and the density fill
     - Nothing of the drawn layout
   * - ``sangay_chip.lef``
     - OpenROAD's abstract writer (``write_abstract_lef -bloat_occupied_layers``) on the
       final database, with the TopMetal2 obstruction cut back to the inside of the
       bond-pad row
     - Every shape inside the die, which is one obstruction a layer. No antenna
       figures beyond the writer's own on the pins.
   * - ``sangay_chip_<corner>.lib``
     - ``write_timing_model`` on the final database with that corner's SPEF and
       libraries, one session a corner, from the functional constraints without their
       driving cells
     - The scan shift mode, and the bounds that ignore clock latency (section 2.3)
   * - ``sangay_chip.v``
     - ``write_verilog`` on the final database
     - Supply ports and pins. The four supply bond pads are written tied to 1'b1 or
       1'b0.
   * - ``sangay_chip_supplies.v``
     - ``write_verilog -include_pwr_gnd``
     - Nothing. Physical cells (fillers, taps, bond pads) are included.
   * - ``sangay_chip_<corner>.spef``
     - The router's extraction (OpenROAD's ``extract_parasitics``) with the flow
       platform's rules, scaled per corner as in section 3
     - Nets without a load, such as unused SRAM data outputs. The metal fill, which
       lies only in the GDS.
   * - ``func.sdc``, ``shift.sdc``
     - ``write_sdc`` after ``constraints/func.sdc`` or ``constraints/shift.sdc`` (and
       the files that they source) were read on the final netlist, clocks propagated
     - Nothing of the constraints. The exceptions on register pins are written out pin
       by pin (``func.sdc`` holds about 91,000 lines).

The corners are named as in the sign-off configuration: ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Each reads the standard cells, pads and
SRAMs at that corner. The SRAMs' fast view is characterised at -55 C and the pads'
views at their IO supply (3.0, 3.3 and 3.6 V).

2 Timing model
==============

2.1 Contents
------------

The model is one cell, ``sangay_chip``, in library ``sangay_chip_<corner>``. It holds
setup and hold checks at the inputs, clock-to-output arcs at the outputs, the clock
tree's insertion delay and pulse width at the three clock pins, pin loads and the four
supply pins. Recovery of ``rst_n`` is given as a setup check. Each corner's model is
written in a session of its own, because with several corners loaded a model takes
delays of one corner into another.

The set_driving_cell lines of the functional constraints name the slow library, and a
model would count that cell into every arc at every corner. They are therefore left out
of the constraints that the model is written from (``check/func_model.sdc``), and the
integrator's own drive applies.

2.2 Comparison with flat timing
-------------------------------

Each model is checked against flat timing at the same corner. The slack at every port
is read once on a board netlist that holds only the model, and once on the flat netlist
with that corner's SPEF, both timed by OpenROAD with ``check/func_model.sdc``. The
worst setup and hold slack of each port must agree within 30 ps, about 1% of the
longest port path compared (the reset of the SPI shift register from ``spi_cs_n``,
2.8 ns of data against 2.0 ns of clock at the slow corner). A port timed in one netlist
and not in the other fails. The clock pins' own arcs (insertion delay, pulse width and
period) are not compared.

The following table gives the result on run 011.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Corner
     - Checks compared
     - Largest difference
     - Result
   * - ``slow_1p08V_125C``
     - 118
     - 18.2 ps (``spi_cs_n`` hold)
     - Pass
   * - ``typ_1p20V_25C``
     - 118
     - 10.6 ps
     - Pass
   * - ``fast_1p32V_m40C``
     - 118
     - 4.7 ps
     - Pass

``scan_en`` and ``test_mode`` are held by case analysis and are timed in neither.

2.3 Ports under bounds without clock latency
--------------------------------------------

``pps_in``, ``mdio``, ``rst_n``, ``pps_out``, ``mdc`` and ``irq`` are asynchronous, and
the constraints bound each to one core period with ``set_max_delay
-ignore_clock_latency``. The model carries the clock tree inside its arcs, so such a
bound reads later on the model by the tree's delay. These ports are shown by the
comparison but not judged, and their bounds must be taken from flat timing. The
following table gives the setup slack of each at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Port
     - Model (ns)
     - Flat (ns)
     - Difference (ns)
   * - ``pps_in``
     - 6.579
     - 3.978
     - +2.601
   * - ``mdio`` (input)
     - 8.224
     - 5.591
     - +2.632
   * - ``rst_n``
     - 5.251
     - 4.896
     - +0.355
   * - ``pps_out``
     - 0.061
     - 2.950
     - -2.889
   * - ``mdc``
     - -0.422
     - 2.486
     - -2.907
   * - ``mdio`` (output)
     - 2.698
     - 5.656
     - -2.958
   * - ``irq``
     - 2.215
     - 5.125
     - -2.910

The differences are 1.6 to 1.8 ns at the typical corner and 1.0 to 1.2 ns at the fast
one, and 0.1 to 0.4 ns for ``rst_n`` at every corner.

3 Parasitics
============

The SPEF is extracted once with the flow platform's rules (``rcx_patterns.rules``),
which hold one nominal model. The typical corner takes it unchanged. The slow corner
takes 12% more capacitance and the fast corner 12% less, as the sign-off's extraction
corners do, through the file's ``*C_UNIT`` line, so coupling and ground capacitance
scale alike. Resistance stays nominal at every corner.

4 Read-back
===========

Every view is read once by a tool that uses it. KLayout reads the GDS. OpenROAD reads
the abstract with the kit's technology LEF, each Liberty model, both netlists (linked
against the kit's LEF and the slow libraries), each SPEF onto the netlist without
supplies, and both SDC files. The following table gives what each read must show, and
the result on run 011.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Must show
     - Run 011
   * - GDS
     - One top cell ``sangay_chip`` with the die as bounding box, one seal ring, and
       fill on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2
     - Read back. The layer count (58) and the fill on all nine layers were counted
       in run 009
   * - LEF
     - The die's size, every pin a bond pad on one layer, an obstruction on every
       routing layer and none over a pin
     - 74 pins, 84 bond pads on TopMetal2, obstructions on Metal1 to TopMetal2
   * - Liberty
     - Cell ``sangay_chip`` with every signal pin of the abstract, and timing arcs
     - 70 signal pins and 148 timing arc sets at each corner
   * - Netlists
     - Both link. Every supply pin of every instance reaches a supply port.
     - 534,564 instances, 70 and 74 ports
   * - SPEF
     - Every driver with a load annotated
     - 42 unannotated drivers, none with a load
   * - SDC
     - The same clocks as the mode's own constraints
     - func: clk_core 10 ns, ref_clk 20 ns, spi_sck 50 ns; shift: clk_core 40 ns

``make handoff-selftest`` shows each check failing on a bad input: the fast model
against slow flat timing, an abstract whose top obstruction covers the pins, a netlist
whose VSS pins lead to a floating net, and the GDS before fill.

5 Building
==========

``make handoff`` took about 6 minutes on run 007 at four threads, about half of it in the
three flat timing sessions. ``make signoff`` runs it and its self-test after the sign-off.
