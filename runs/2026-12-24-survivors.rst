Survivors of release 3.0
========================

Release 3.0's whole runs left seven survivors that no check of the project's caught: the tile's 111 at the 150 MHz grade, the channel's 7, 8, 90 and 113, and the tile's 0 and 106. Each was taken up with the RTL of release 3.0.

Mutant 111 of the tile (``held_valid`` in ``u_channel2.u_calibration`` without reset) writes zero into address 0 at the first processing edge after a reset that falls while a coefficient write is held. The locked bench's ``coef_collision`` run drops such a reset at the specification's periods and not at 6.667 ns. The new bench ``tests/bench/ttd_held_write_tb.sv`` drives the same DC value on every element, so the beam depends on bin 0 alone, and sends 432 trains of coefficient writes in the calibration's read order at every offset, each followed by a 135 ns processing reset. It runs in the sign-off's bench and mutant checks of both tile configurations (``[[extra_bench]]``) and in ``make check-held-write``, which also runs it on a copy with the reset removed and must see that copy fail.

.. list-table::
   :header-rows: 1

   * - Run
     - Without the mutant
     - With the mutant
   * - ``signoff run signoff/ttd_tile_150.toml --only mutants`` (480 s)
     - pass
     - 111 caught by ``ttd_held_write_tb.seed=1`` (beam I 1500 against 2000)
   * - ``make check-held-write``, grade 150, seeds 1 to 3
     - pass
     - fail, every seed
   * - ``make check-held-write CHECK_GRADE=133``
     - pass
     - fail

With the bench, the 150 MHz control draw catches 18 of 20 (release 3.0: 17). A run takes 1.5 to 3.1 s of wall time after a build of about 15 s.

The tag queue mutants (channel 90 and 113, tile 106) change ``pop`` in the logic of ``kept_valid`` and ``kept_tag``. ``make check-tag-queue`` proves each patched queue equal to the original by induction (depth 24) in ``bin_live`` and ``frame_first`` in every cycle, and in ``frame_tag`` whenever ``frame_first`` is high, the only time the channel reads it. All three prove in about a second, a cover reaches a third pop with a non-zero tag, and a queue that keeps the head's tag on a pop fails the proof (``tests/cases/tag_pop_tag_stuck0.patch``, in ``make check-bad-inputs``). The proof assumes the channel's frame order (the first frame start after a reset carries tag 0, a frame start never meets a first bin, a first bin finds two frames queued and a frame start fewer than two), which rests on release 3.0's reasoning and probes and is not proved from the ports.

The registers without reset (channel 7 ``delayed_im``, channel 8 ``macro_valid``, tile 0 ``y_out`` of ``g_vector[7]``) were compared after reset with the original, with the channel behind the tile's reset synchronizers, every register free at power-up and scan off (``make prove-unreset``). Every proof ended without a verdict (INCONCLUSIVE after 687, 281 and 353 s, exit 2), so the target fails and is not among the checks. A first run without the synchronizers, which counted a clock edge in the cycle in which the reset ends, found channel 7 NOT-EQUIVALENT at ``bin_i[2]``, so the number of edges between the release of ``prst_n`` and the first data matters. No sequence allowed at the tile's ports that shows a difference was found. The three stay survivors and are listed as open.
