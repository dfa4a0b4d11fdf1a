The flow at 150 MHz: estimates, overflow and area
==================================================

Estimates at the slow corner
----------------------------

Every stage used to estimate wires with the platform's nominal layer values, while the sign-off reads the slow corner at 1.12 times the nominal capacitance. ``set_corner_rc`` (``flow/kit.tcl``) now scales the platform's values by the corner's factor, the same as the parasitics of each corner, and every stage estimates with the slow corner's (commit ``e7a38bc``). Giving each scene its own values by ``set_layer_rc -corner`` read the channel's global route 0.9 ns worse than with one set for all, which no extraction supports, so all scenes take the slow values and the fast scenes read hold on more capacitance than the sign-off's fast extraction. The hold margin of the repair (0.1 ns) covers that, and the sign-off's hold is +0.100 ns at the channel and +0.117 ns at the tile.

On the release 2.0 channel's global route at 7.5 ns, the nominal estimate read +0.612 ns and the slow one +0.499 ns, against +0.609 ns at sign-off after routing. Side by side on the release 3.0 tile at 6.667 ns (mode W, slow corner):

.. list-table::
   :header-rows: 1

   * - Path
     - Global route (ns)
     - Flow's final report (ns)
     - Sign-off (ns)
   * - ``u_config.value[17]`` into ``u_channel0/cfg_coef_data[17]``, the sign-off's worst
     - +1.490
     - +1.002
     - +0.887
   * - ``u_ifft.u_stage4`` into ``u_ifft.u_twiddle64_multiply``, the flow's worst
     - +0.715
     - +0.953
     - +0.996

The two long classes still move apart between global route and sign-off, in opposite directions. On the configuration path, a chain of seven ``sg13g2_buf_2`` from the column into the channel strip, the routed wires are slower than the estimate by 0.45 ns and the channel's clock pin is reached 0.2 ns earlier. On the IFFT path the estimate is 0.28 ns pessimistic. The flow's final report, which reads each corner's extracted parasitics, is within 0.115 ns of the sign-off on both. The aim that global route read the sign-off's margin is therefore met on the short arithmetic paths and not on the long wires between the column and the channels, which is listed as open.

Overflow at the spine's east end
--------------------------------

Release 2.0's RTL at 150 MHz gave 11 gcell edges over the adjusted capacity at the tile's global route (release 2.0: 7), every one of them on Metal3 in x 2880 to 2902 um, y 1123 to 1180 um. That is the spine's east end above the output SRAM, which stood flush against the end: every net between the spine and the column (SRAM data, configuration, frame tags, scan enables) enters the column through the 55 um of rows above it, and the SRAM's top corner halves the gcells there. Plain global routes of the same placement:

.. list-table::
   :header-rows: 1

   * - Try
     - Edges over
   * - As release 2.0 (Metal2 0.3, Metal3 0.2, Metal4 0.05)
     - 13
   * - Metal3 0.15
     - 1 (2 tracks)
   * - Metal3 0.10
     - 1
   * - Metal3 0.15, Metal4 0.0
     - 3
   * - Metal2 0.25, Metal3 0.15
     - 1 (2 tracks)
   * - Metal3 0 and Metal2 0.15 only over the corner (region adjustment)
     - 16
   * - SRAM 14.4 um clear of the spine's end, Metal3 0.2 (whole stage)
     - 2
   * - SRAM 14.4 um clear, Metal3 0.15 (whole stage, release 2.0's RTL)
     - 0 before repair, 2 after repair and antenna diodes
   * - The same with the channel reset stage (release 3.0)
     - 0, also after repair and diodes

The output SRAM now stands 14.4 um clear of the spine's east end, and the tile keeps back 0.15 of Metal3 (commit ``6f7e8e7``). Release 3.0's tile ends global route with no overflow, and detailed routing and the antenna check are clean.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - Region
     - Release 2.0
     - Release 3.0
   * - Channel
     - 52.47%
     - 52.95%
   * - Tile spine
     - 48.6%
     - 48.62%
   * - Tile column
     - 53.47%
     - 53.19%

Synthesis at 6.667 ns maps the channel into 29,571 cells by the sign-off's count, 680 more than release 2.0 (28,891), which the synthesis maps for the shorter period. The channel's deviation from 52% thus grows by 0.48 points, because the frozen outline leaves no room for the faster grade's cells. The column's falls by 0.28 points, because the tile's synthesis at 6.667 ns gave 22,397 cells (release 2.0: 22,845). No area was recovered otherwise: the channel's cells are those that the faster grade needs, and a synthesis at 7.5 ns followed by repair at 6.667 ns was not tried.

Runs
----

``runs.csv`` rows ``2026-12-24-grade-150-flow``.
