Scan capture timed
==================

Mode shift is timed at sign-off, capture was not. In capture (``test_mode`` 1, ``scan_en`` 0) ``tck`` drives both the processing and the sample root, so the paths between the two domains, which modes W and N bound with maximum delays, become single-clock paths. The own clock check had put the sample root's registers at 1.80 to 1.90 ns and the processing root's at 2.82 to 3.14 ns in mode W at the slow corner, so a path from the sample root to the processing root with less data delay than about 1 ns would fail hold in capture.

``constraints/ttd_tile_capture.sdc`` now constrains capture for the own flat timing check (it is not part of the sign-off configuration), and ``make check-capture-timing`` times the flat tile in capture at the slow and fast corners, one corner a session with that corner's SPEF of both levels (commit ``a87fe46``). It lists the paths between the roots apart from those within one root, and fails on a hold miss between the roots into a register that ``constraints/capture_mask.txt`` does not list.

Result
------

No path fails. The 1 ns gap lies between the functional roots, ``sclk`` against ``pclk_w`` through the clock mux. In capture ``tck`` comes through a tree of its own to both test muxes, and the two roots then arrive within 0.2 ns of each other. Clock arrivals at the register clock pins in capture, on the release 1.0.1 layouts:

.. list-table::
   :header-rows: 1

   * - Corner
     - Sample root (1,266 pins)
     - Processing root (20,119 pins)
   * - slow
     - 2.308 to 2.903 ns
     - 2.221 to 2.863 ns
   * - fast
     - 0.973 to 1.159 ns
     - 0.903 to 1.122 ns

The kit's scan flip-flops check ``D`` and ``SCD`` against the clock whatever ``SCE`` holds, so sign-off's mode shift already times the functional paths with ``tck`` on both roots, and the flow's hold repair, which runs over every mode, has put delay cells on the crossings (``hold31091``, an ``sg13g2_dlygate4sd3_1`` before ``u_block_framing.u_count_sync.stage1[0]`` in the first run). Worst slack by group (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - within the sample root
     - 2,570
     - 29.697
     - 0.272
     - 0.097
   * - within the processing root
     - 40,393
     - 32.383
     - 0.264
     - 0.089
   * - sample to processing
     - 64
     - 35.354
     - 0.420
     - 0.165
   * - processing to sample
     - 4
     - 37.694
     - 0.498
     - 0.149

The endpoints between the roots are the synchronizers of the sample count and of the configuration FIFO's pointers, and the configuration registers loaded from the FIFO's words. The least margin under the maximum delays of modes W and N on those endpoints is 3.82 ns at the slow corner, so a delay cell could still be added there if a later layout needed one. No layout fix was made, because none was needed, and the mask list holds no register.

The figures come from ``make check-capture-timing THREADS=4`` on the layouts of commit ``d1b3dad`` (about a minute for both corners). The first run, on the release 1.0 layouts, gave the same picture, with a worst hold between the roots of 0.221 ns at the fast corner.

Bad inputs
----------

Both fail as they must in ``make check-bad-inputs``:

- ``tests/cases/capture_one_root.py`` writes a copy of the capture file with ``tck`` on the processing root only: ``FAIL  slow: sample root: 1266 of 1266 register clock pins not clocked by tck``.
- ``tests/cases/load_clock_net.py`` puts 2 pF on the clock of ``u_block_framing.u_count_sync.stage1[0]`` in a copy of the tile's SPEF: ``FAIL  slow hold sample_to_processing: u_block_framing.u_count_sync.stage1[0]$_DFF_PP0_ fails by -1.009 ns and is not in the capture mask list``.

The spares' registers have their clock tied low and are left out of both roots. A register with a tied clock that is not a spare fails the check; no bad input tests that rule, and none tests the mask list with a listed register.

Not run: a capture simulation, and capture with more than one pulse.
