Proofs of the registers without reset
=====================================

Release 4.0 left three survivors whose mutant removes a reset: channel 8 (``macro_valid`` of the frame reader), tile 0 (``y_out`` of CORDIC stage 7) and tile 111 (the FFT's shared ``bank_select``). The equivalence checker's jobs for them ended INCONCLUSIVE, exit 2. The jobs compared the whole channel, and no relation between its registers was found within the budget.

The proofs were split. A small proof of the tile's clocking and the channel's reset stage shows that every release of the channel's processing reset follows two or more edges of the processing root. The units are then proved beside their mutated copies under that bound, by induction with the formal tools (PDR), with the registers that both copies drive alike merged.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - channel 8
     - INCONCLUSIVE after 281 s, exit 2
     - proved equivalent, ``make prove-unreset`` 13 s, exit 0
   * - tile 0
     - INCONCLUSIVE after 353 s, exit 2
     - proved equivalent, same run
   * - tile 111
     - no verdict after 829 s, exit 2
     - open: counters, stages 2 and 3 proved, stage 1 and the transform around the stages without a verdict

The first attempts stated the whole state of both copies as the invariant and handed it to the solver. A single induction step over the full FFT, and over the rotator, ran past 10 minutes, because the solver has to find that two equal copies of the same adders and multipliers give equal sums. Merging the registers that both copies drive alike leaves the solver only the logic behind the unreset register, and the rotator then proves in 10 s. The FFT's frame position and shift lines feed back into themselves, so its copies do not merge, and the split proof leaves the 32-word first stage and the transform around the stages without a verdict.

The bad inputs of the new proofs all end with a counterexample: a bypassed channel reset stage, a ``macro_valid`` held in reset, ``y_out`` without reset in every CORDIC stage, a stage 2 select on two counter bits and bank words without reset. Channel 7 was not taken up, because a proof of the calibration would have to hold its coefficient table equal in both copies.
