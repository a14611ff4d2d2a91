Run 25: the 676 ps Liberty difference between releases 1.3 and 1.4
==================================================================

Stage reached: ``scripts/liberty_changes.py`` on the views of releases 1.3 and 1.4 as built in
release run 24, and clock-to-output reports of the 64 m_axis_tdata paths at SS on both final
layouts. No layout or view was rebuilt.

Release 1.4's notes carried a reading of the comparison that was not traced::

    m_axis_tdata: 64 pin(s), up to 675.60

Cause
-----

The comparison flattened every ``values`` table of a pin into one list and compared the two
lists position by position. The timing model writer picks the index points of each table from the
pin's own load and slew, so two views of the same arc can hold tables of other sizes. On
m_axis_tdata[10] both releases have the same two arcs (core_clk, rising_edge, an early one
marked by ``sdf_cond`` and a late one), but the early cell_fall table is 5 by 6 in release 1.3 and
5 by 5 in release 1.4, and the late one 5 by 5 against 6 by 5. Both pins hold 137 values in all,
so every entry after the early cell_fall was compared with the wrong one. The worst pair was a
late rise_transition at 2.88 fF (27.87 ps) against one at 92.16 fF (703.47 ps). Where the counts
differed, the old script printed "arcs or tables changed" for what were only tables of another
size (80 pins at SS). Its pin pattern also read the two ``pg_pin`` groups as pins.

The views' method is not at fault. Each view's log reads the libraries of its own corner only,
both releases use the same model constraints without ``set_driving_cell``, clocks are propagated,
and the clock-to-output of each m_axis_tdata path on the layout agrees with the model's late
table, less the 5% derate, within 1.2 ps at SS in both releases.

Fix
---

``scripts/liberty_changes.py`` now pairs arcs by related pin, timing type, sense, condition and
the early or late marker, compares each pair of tables on the index points of both within their
shared range, names arcs and tables that only one view holds, skips ``pg_pin``, and compares pin
capacitance and limits. Compared with itself, a view reads no change.

.. list-table:: Release 1.3 against release 1.4
   :header-rows: 1
   :widths: 34 22 22 22

   * - reading
     - SS
     - TT
     - FF
   * - m_axis_tdata, old script
     - 675.60 ps
     -
     -
   * - m_axis_tdata, largest table change
     - 64.38 ps
     - 40.25 ps
     - 26.44 ps
   * - m_axis_tvalid, largest table change
     - 103.75 ps
     - 66.88 ps
     - 46.51 ps
   * - scan_in
     - setup and hold arcs of chain 1 move from core_clk to cfg_clk
     - same
     - same

The m_axis_tdata change is real and comes from the layout. At SS the clock reaches the output
registers 23.0 ps later on average in release 1.4 (20.0 to 26.6 ps), because the core_clk root
drives the value array's gate through one more buffer (the model's min_clock_tree_path on
core_clk rose from 167.4 to 194.6 ps), and placement moved some output registers, whose inverters
then drive longer wires (bit 1 moved from x = 194.5 to 176.0 um, with 6.30 fF against 2.62 fF on
its inverter). The arrival at the port changes by -35.5 to +66.2 ps, +22.9 ps on average.
m_axis_tvalid rose from 441.35 to 549.74 ps, where a repair inverter (INVx1 with 179 ps of slew)
took the place of an INVx2. Scan chain 1 starts on u_regs.start, a cfg_clk register, in release
1.4, where release 1.3's started on a score array register on core_clk, since the stitch by
location orders the chains anew with the spare flip-flops among them. scan_in[1]'s arcs therefore
refer to cfg_clk.

What it means for release 1.4: its Liberty models are right, and agree with its layout. Only the
notes' reading was wrong, and *Integration notes*, section Release 1.5, give the corrected
comparison. The model check of release 1.4's views was not rerun here.
