First placement at 943 ps
=========================

Stage reached: detailed placement with scan flops swapped and stitched into eight chains, the
clock gates, 5% OCV, 28 ps of setup uncertainty and ideal clocks, timed at SS.

Before setup repair the placed design missed by 360 ps (TNS -13,063 ps). The worst paths::

    u_stream_in.beat_user -> u_stream_in.s_axis_tready        -360 ps, 19 logic levels
    u_stream_in.beat_user -> u_job_ctrl.rows_in               -262 ps
    u_stream_in.beat_user -> u_query_buffer.rows              -221 ps
    u_value_array.s2_prob -> u_value_array.s3_prod            -128 ps, fan-out 88
    m_axis_tready (east pin) -> u_stream_in.s_axis_tready     -276 ps, in an earlier RTL

The first three ran from the input register through job control's row count and the query
buffer's room test back into the input stream. s_axis_tready is now a register loaded from the
next state of everything it reads, with the same rule and the full beat rate, so the path ends in
one stage. The probability broadcast is left to placement's repair, which buffers its fan-out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - placement
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - first RTL, after repair
     - +42.9
     - 0
     - -12.6
   * - registered s_axis_tready, before repair
     - -192.9
     - -20,953
     -
   * - registered s_axis_tready, after repair
     - +29.8
     - 0
     - +21.6

Hold at placement is left to the clock tree stage. Utilization is 54.06% at the floorplan and
57.4% after placement.
