Hand-off views of both levels
=============================

``make views`` writes the views that chip integration takes for the lane and
the top into ``build/views/ops_lane`` and ``build/views/ops_top``, from the
finished databases of both levels. The figures below are from the views of
the final layout of commit ae13830. The first run, on the working tree after
fded4dc, is kept where it explains a figure, and the table at the end
compares the two.

What is built
-------------

========================  ==========================  ==================================
View                      Lane                        Top
========================  ==========================  ==================================
GDS                       copy of the merged GDS      copy of the merged GDS
LEF abstract              copy of the lane's own      written from the final database
Liberty SS, TT, FF        copies of the lane's own    one session for each corner
Verilog netlist           final netlist               final netlist (lanes as cells)
SPEF SS, TT, FF           one extraction per corner   one extraction per corner
SDC                       ``func`` and ``shift``,     ``func`` and ``shift``,
                          from the final database     from the final database
========================  ==========================  ==================================

The kit has one set of extraction rules, and the sign-off takes the same file
at every corner, so each corner's SPEF is the same extraction of the same
rules, with couplings kept. The three lane files are byte for byte equal, and
equal to the lane parasitics that flat timing reads. The three top files
differ in one line, a resistance of 14.3859 against 14.3858 in the sixth
digit, so the extraction is not exactly repeatable. Total capacitance is
48.377 pF for the top and 25.618 pF for a lane.

The top's abstract has its 559 signal pins (524 on M4 at the west and east
edges, 35 on M5 at the south edge) and its VDD and VSS pins as 36 M9 straps
each, as in the final DEF. Every routing layer from M1 to M9 is obstructed
over the whole die, except for a window around each pin on the pin's own
layer. A window keeps one and a half track pitches (72 nm on M4 and M5)
clear of its pin. With one pitch, the router found no access point for
``clk``, because it treats an obstruction as wide metal, which needs 72 nm to
a minimum wire.

The top's Liberty is written from the functional constraints with the shift
enable left free, so that the scan ports keep their arcs, and without the
constraints' driving cell, which the model would otherwise count into every
arc. It has 559 pins. Every input but ``clk`` has setup and hold arcs to
``clk``, every output has clock-to-output arcs, and ``clk`` has
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. ``rst_n`` has a
setup arc alone, because the constraints drop its hold check.

Clock insertion
---------------

The clock-to-output and setup and hold arcs already contain the insertion from
``clk`` to the registers, so a reader must not add it as latency. The clock
tree arcs state it for the chip's own clock tree: the range over every
register, the lanes' registers and SRAMs included. The view's ``clk`` pin
carries it as a comment too.

The rising edge at 0 ps slew, nominal, from the ``clk`` pin of each view:

======  ===================  ===================
Corner  Earliest at 0 ps     Latest at 0 ps
======  ===================  ===================
SS      274.5 ps             339.2 ps
TT      213.8 ps             264.8 ps
FF      173.9 ps             221.9 ps
======  ===================  ===================

Comparison with flat timing
---------------------------

``make views-compare`` times each named port in the flat design (both
netlists with their parasitics, ``scripts/flat_paths.tcl``) and in a wrapper
of the top's view in OpenSTA (``scripts/compare_liberty.tcl``), with the same
driving cell, 5 fF load and 1,250 ps clock. Every figure counts from the clock
edge at ``clk``. For an input it is the setup or hold time, taken from the
flat slack less the uncertainty, and for an output the clock-to-output delay.
The flat slack of an input carries no pessimism credit on any of these paths.
The clock rows are the earliest and latest clock arrival at any register. The
target fails where a figure is more than 5 ps off.

===========  =======  ========  ========  ========  ========
Port         Check    SS view   SS flat   FF view   FF flat
===========  =======  ========  ========  ========  ========
in_valid     setup    -65.8     -65.6     -74.9     -74.8
in_valid     hold     177.1     177.3     134.8     134.8
in_data[0]   setup    -101.2    -101.0    -92.8     -92.5
in_data[0]   hold     198.0     198.2     147.2     147.2
out_ready    setup    161.2     161.4     47.8      48.0
out_ready    hold     208.7     208.8     140.7     140.8
out_valid    max      618.0     617.5     334.9     334.6
out_valid    min      513.5     513.7     285.8     285.8
out_data[0]  max      583.5     583.5     314.4     314.4
out_data[0]  min      478.0     478.1     269.4     269.3
scan_in[0]   setup    63.7      63.4      -14.8     -15.6
scan_in[0]   hold     69.1      70.2      79.5      80.3
scan_out[0]  max      707.1     707.1     400.4     400.4
scan_out[0]  min      611.2     611.2     351.8     351.8
clk          early    270.1     269.5     169.5     169.2
clk          late     367.7     367.8     238.2     238.3
===========  =======  ========  ========  ========  ========

All figures are in ps. Every one agrees within 1.1 ps, the largest being
the hold of ``scan_in[0]`` at SS. ``scan_in[0]`` ends in ``u_lane0``, so its
row also checks the lane's view inside the top's. The flat clock rows match
the clock report on the same layout (``top_clock_tree.rst``).

What differs
------------

* The view's setup and hold arcs carry the constraints' 5% OCV derate, but
  its clock-to-output arcs and clock tree arcs are nominal. The wrapper above
  derates cell delays by 5%, as the top's constraints derate the lane views,
  and only then agrees. Without that derate the outputs are 25 to 33 ps
  optimistic at SS on both the late and the early side, and the insertion
  range is 14.5 ps too narrow at the early end and 17.3 ps at the late end
  (284.0 to 350.5 ps). ``views-compare-bad`` runs that case and must fail,
  and it did, on 8 figures. The view's library comment states the rule for
  the reader.
* ``rst_n`` keeps only the setup arc of the synchronizer's clear pins against
  the clock. The top's 650 ps bound on it ignores clock latency, and that
  bound is not in the view, so the chip must state its own.
* The view has no clock uncertainty. The flat figures above have it taken
  out.

Checks on the views
-------------------

``make views-check`` reads the top's abstract into OpenROAD, compares its
size and pins with the final DEF, checks that every layer up to M9 has an
obstruction and that none touches a pin, then places it in a small die with
a net on every signal pin and runs the router's pin access. It also loads
each corner's Liberty into OpenSTA, times a wrapper and checks that every
port has its arcs. ``views-check-bad`` puts an obstruction over ``clk`` and
relates the arcs of ``in_data[0]`` to ``rst_n``, and both must fail.

On the final views::

  ABSTRACT PASS: 559 signal pins reached, supplies VDD VSS on M9, obstructions M1 to M9
  VIEW ARCS PASS: every one of the SS view's 278 inputs and 281 outputs has its arcs
  VIEW ARCS PASS: every one of the TT view's 278 inputs and 281 outputs has its arcs
  VIEW ARCS PASS: every one of the FF view's 278 inputs and 281 outputs has its arcs
  ABSTRACT FAIL: 1 faults, such as an obstruction on M5 covers pin clk
  VIEW ARCS FAIL: 2 arcs missing in the SS view, such as {setup in_data[0]} {hold in_data[0]}
  VIEW COMPARE PASS: the SS view is within 5.0 ps of flat timing on 16 figures
  VIEW COMPARE PASS: the FF view is within 5.0 ps of flat timing on 16 figures
  VIEW COMPARE FAIL: 8 figures of the SS view differ from flat timing by more than 5.0 ps

The three failures are the damaged cases, each seen to fail as expected.

Hand-off constraints
--------------------

The first views' SDC files sourced the sign-off's ``sdc.tcl`` for their port
budgets, so a reader needed that file. The constraints are now written from
the finished database by ``flow/common/hand_off_sdc.tcl``, one session for
each level and mode (``ops_lane_func.sdc``, ``ops_lane_shift.sdc``,
``ops_top_func.sdc`` and ``ops_top_shift.sdc`` under ``build/views``). Each
session reads the SS libraries (the lane's SS view too, for the top), the
finished database and the mode's constraints, propagates the clock and
writes the constraints out again.

Every budget then stands as a plain input or output delay with a reference
pin, the register that the mean clock arrival picked at SS:

=======  ========================================  ===================
Level    Reference pin                             Delays
=======  ========================================  ===================
top      ``u_egress.carry[12]$_DFFE_PP_/CLK``      1,114 in each mode
lane     ``u_relax.hold_record[0]$_DFFE_PP_/CLK``  358 in each mode
=======  ========================================  ===================

The files keep the clock, both uncertainties, the 5% derate and the SRAMs'
10%, the case analysis on ``scan_en`` (0 in ``func``, 1 in ``shift``), a
``BUFx4`` driving cell on every input, a 5 fF load on every output, and on
the top the 650 ps bound on ``rst_n`` and its dropped hold check. In flat
timing of the final layout the top's reference pin arrives at 309.9 ps (SS)
and 189.2 ps (FF), midway between early and late, against a mean over the
spine's clock pins of 310.2 ps and 192.2 ps. At FF the hand-off budgets
therefore count from a register about 3 ps earlier than the spine's mean.

Before and after
----------------

=======================================  ===================  ===================
Figure                                   fded4dc              ae13830
=======================================  ===================  ===================
insertion at 0 ps, SS                    269.6 to 341.5 ps    274.5 to 339.2 ps
insertion at 0 ps, TT                    212.0 to 265.4 ps    213.8 to 264.8 ps
insertion at 0 ps, FF                    177.3 to 222.1 ps    173.9 to 221.9 ps
flat clock range, SS                     265.0 to 370.5 ps    269.5 to 367.8 ps
flat clock range, FF                     172.5 to 238.7 ps    169.2 to 238.3 ps
largest view against flat                0.8 ps               1.1 ps
outputs without derate, SS               28 to 36 ps          25 to 33 ps
top SPEF lines that differ by corner     30                   1
total capacitance, top                   48.755 pF            48.377 pF
total capacitance, lane                  25.628 pF            25.618 pF
SDC budgets                              sourced ``sdc.tcl``  plain delays
=======================================  ===================  ===================

Not checked
-----------

* TT against flat timing, and the shift mode, whose period alone differs.
* The views in a chip: no routing to the abstract's pins beyond pin access,
  no DRC or LVS of the GDS against the abstract, and no antenna figures,
  which the abstract does not carry.
* The lane's copied views, which are the ones that the top's flow reads and
  were not compared here.
* The hand-off SDC files were not read back into a timing run or compared
  with the constraints that the sign-off reads. Their reference pin stands in
  for the mean arrival, so they hold only for this layout.
* ``views-compare-bad`` ran at SS alone, so the figures without derate at FF
  are not known for this layout.
