Wire estimates fitted to the sign-off's extraction
==================================================

Release 3.0's global route read the tile's configuration path into ``u_channel0/cfg_coef_data[17]`` at +1.490 ns, against +0.887 ns at sign-off, at the 150 MHz grade in mode W at the slow corner. The path is ``u_config.value[17]`` in the column and a chain of seven ``sg13g2_buf_2`` (``load_slew25711`` to ``load_slew25717``) that runs about 2.4 mm to the channel's east pins. The same path was timed on the release 3.0 databases, at global route with the flow's estimate and on the final database with the sign-off's slow extraction (``parasitics/slow_1p08V_125C.spef`` of the whole run).

.. list-table:: The path at global route and at sign-off (ns)
   :header-rows: 1

   * - Part
     - Global route
     - Sign-off
   * - Launch clock at ``u_config.value[17]``
     - 3.753
     - 3.578
   * - Register output to the channel pin
     - 3.002
     - 3.517
   * - Capture clock at ``u_channel0/pclk``
     - 8.270
     - 8.094
   * - Setup at the pin (channel view)
     - -0.045
     - +0.023
   * - Slack
     - +1.490
     - +0.888

The clocks move together and almost cancel. The loss is in the data wires: each of the chain's nets carries 10 to 75% more capacitance after routing (``net25717`` 0.056 pF at global route, 0.098 pF routed; ``net25713`` 0.061 and 0.096 pF), the slew at the pin rises from 0.189 to 0.323 ns, and the channel view's setup grows with it.

Two causes were found. First, the platform's layer values, which every stage used scaled by 1.12, are not those of the sign-off's extraction. A least-squares fit of each routed net's extracted capacitance and summed resistance against its length on each layer and its count of vias (``scripts/layer_rc_fit.py``, 13,853 tile nets of 20 um and more, median error 20.6%) gives these values at the slow corner.

.. list-table:: Layer values, slow corner (capacitance fF/um, resistance ohm/um)
   :header-rows: 1

   * - Layer
     - Platform x 1.12, C
     - Tile fit, C
     - Channel fit, C
     - Platform, R
     - Fit, R
   * - Metal2
     - 0.189
     - 0.196
     - 0.148
     - 2.54
     - 0.44
   * - Metal3
     - 0.205
     - 0.200
     - 0.160
     - 1.54
     - 0.45
   * - Metal4
     - 0.186
     - 0.171
     - 0.143
     - 0.63
     - 0.44
   * - Metal5
     - 0.096
     - 0.155
     - 0.126
     - 0.68
     - 0.43

The platform reads Metal5, which the global router gives most of the long tile nets, at 0.6 times the extraction, and each via at 2 ohm against the extraction's 20 ohm. Second, the detailed router does not keep the global router's layers on these nets: ``net25717`` has 389 um of TopMetal1 in its guides and was routed with 237 um on Metal2 and 134 um on Metal4, and ``net25711`` went from Metal3 to Metal5. Long parallel runs of the configuration bus also couple to their neighbours, which no layer value models.

Each level now estimates with its own fitted layer and via values (``flow/layer_rc_ttd_channel.tcl``, ``flow/layer_rc_ttd_tile.tcl``, written by ``make layer-rc`` from a routed build and its sign-off extraction), scaled from the slow corner to the others by the corner factors. TopMetal1, too rare in the tile to fit, keeps the platform's value. On release 3.0's global route database the estimate alone changes the readings.

.. list-table:: Release 3.0 tile at global route, mode W, slow corner (ns)
   :header-rows: 1

   * - Path
     - Platform values
     - Fitted values
     - Sign-off
   * - ``u_config.value[17]`` into ``u_channel0/cfg_coef_data[17]``
     - +1.490
     - +1.124
     - +0.887
   * - ``u_ifft.u_stage4`` into ``u_ifft.u_twiddle64_multiply.product_ir[34]``
     - +0.715
     - +0.693
     - +0.996

The gap on the configuration path falls from 0.60 to 0.24 ns. The rest is the detailed router's change of layers and the bus coupling. The IFFT path stays about 0.3 ns pessimistic at global route, which the fit does not change, because its wires are short and its cells carry the delay. Release 4.0's layouts are the first built with the fitted values, and their figures are given in the release record.
