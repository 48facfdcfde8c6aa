Extraction of the ECO stage against sign-off
============================================

Record r07 found that sign-off reads the gated clock subtrees up to 12.4 ps
slower at FF than the ECO stage does, and the stage has kept 14 ps of hold
margin since then to cover it. This record finds the cause on the release 1.1
layout (final DEF MD5 8969b049b6236c23ef3a0464a6e8c662) and replaces the
blanket margin by a repair on the parasitics that sign-off reads. Nothing in
the release 1.1 layout was changed.

How it was measured
-------------------

Every session opened the final database as ``flow/open.tcl`` does (SS and
FF, propagated clocks, ``rcu_func.sdc`` with ``scan_en`` held low), priced
the wires in one of the ways below, and wrote the slack, data arrival and
capture clock of every endpoint for setup and hold at both corners, and the
clock arrival at all 24,262 register clock pins. The reference is the same
timer on sign-off's own SPEF files of the release run (record r14), which
reads FF hold within 0.14 ps of sign-off's report (WNS +2.28 against
+2.27 ps). On SS setup the flow's timer is up to 4.7 ps more pessimistic and
at most 0.8 ps more optimistic than sign-off's on the same parasitics. That
is the residual of the two timers, which no extraction can remove. The
scratch scripts of the study are not kept.

Results
-------

Slack in ps. "Optimism" is the variant's slack less the slack on sign-off's
SPEF, over the 200 worst ends at sign-off, mean and largest.

.. list-table::
   :header-rows: 1

   * - parasitics
     - SS setup WNS
     - FF hold WNS
     - FF hold optimism
     - SS setup optimism
   * - sign-off's SPEF
     - +9.15
     - +2.28
     - 0 / 0
     - 0 / 0
   * - ECO stage, project rules (as in the flow)
     - +0.36
     - +14.11
     - +8.1 / +15.8
     - -6.9 / +18.6
   * - ECO stage, the kit's rules
     - -0.16
     - +14.13
     - +8.1 / +15.9
     - -7.1 / +18.6
   * - ECO stage, resistor limit 500 to 5,000 ohm
     - 0.00 to +0.17
     - +9.3 to +9.4
     - +7.7 to +8.0 / +15.3 to +15.8
     - -7.9 to -7.1 / +15.6 to +18.2
   * - ECO stage, wire resistance from the LEF
     - -1.54
     - +11.35
     - +7.8 / +15.1
     - -7.7 / +17.1
   * - the kit's extractor, project rules
     - +3.07
     - +4.36
     - +1.2 / +2.9
     - -5.8 / +0.9
   * - the kit's extractor with the kit's rules, as sign-off runs it
     - +9.15
     - +2.28
     - 0 / 0
     - 0 / 0

Exact against selective pricing, the technology LEF's cut resistances, the
coupling reach and older versions of the stage's extraction moved no figure
by more than a few tenths of a picosecond, or moved hold only by making
setup worse. The last row's SPEF is identical to sign-off's.

Cause
-----

Two differences between the extractors make the stage optimistic on hold.

* On long clock nets the kit's extractor keeps each straight wire as one
  resistor with its capacitance at the far end, where the stage's extraction
  cuts it into pieces of about 50 ohm and spreads the capacitance. Both agree
  on total resistance and capacitance within 2%, but not on delay. On
  ``clknet_2_1_0__026412_``, in a gated subtree, the stage has 40 resistors
  and sign-off 13 (one of 1,159 ohm carrying 15.3 fF), and the delay to the
  far buffer is 18.8 ps against 27.6 ps. This is the "fewer, longer
  segments" of record r07. A resistor limit changes the number of pieces, not
  the delay.
* The stage reads 13% more wire capacitance in all (316 against 279 pF),
  about a third of it from the project's seven-layer rules. Data paths are
  slower in its reading, so setup is pessimistic (6.9 ps on average) and
  hold data arrives 2.2 ps later than sign-off sees it.

Of the FF hold optimism of 8.1 ps on average, 5.7 ps is the capture clock
and 2.2 ps the data.

Fix
---

The routed repair of the ECO stage extracts with its own engine in every
round and ignores a SPEF that has been read, but the plain setup and hold
repairs time a read SPEF. A closing stage after the ECO stage therefore
writes the routed DEF, extracts it in an OpenROAD session exactly as
sign-off does (``flow/extract_spef.tcl``: the kit's rules, one model for
every corner, the technology LEF's cut resistances), reads the SPEF for
both corners, repairs setup and hold on it, routes the new cells and
extracts again for its report. A trial of this pass on the release 1.1
layout, at 4 and 8 ps of hold margin, added 3 and 42 hold buffers and read
+4.38 and +8.22 ps of FF hold on the new extraction, with SS setup
unchanged at +9.15 ps, no wiring fault and no router violation.

The margins follow from what remains:

* closing hold margin 6 ps: the release target of +4.7 ps at FF, the
  timers' difference of 0.14 ps, and about a picosecond for the routes of
  the new cells;
* closing setup margin 11 ps: the release target of +9.6 ps at SS, the
  largest optimism of the flow's timer (0.8 ps), and the same picosecond;
* ECO stage hold margin 8 ps in place of 14: the median optimism of the
  stage's extraction on the worst 200 hold ends (8.3 ps), so that the
  closing pass has only the tail left to mend;
* ECO stage setup margin kept at 20 ps: the largest setup optimism of the
  stage's extraction (18.6 ps, on the input path of ``i0_tag[4]``).

What was not checked
--------------------

* Shift mode and the TT corner were not compared. The shift paths that
  differ from func are the scan paths, which the same hold repair covers.
* The trial pass changed at most 42 cells. The closing stage of release 1.2
  is judged in record r16.
