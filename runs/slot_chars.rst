Slot width from the first synthesis
===================================

The slot width ``SLOT_CHARS`` may lie from 24 to 40 characters, and it is set at the first synthesis to come
nearest the cell estimate of 50,000. We synthesized the whole slice at 24, 32 and 40 with the project's ORFS settings
(``flow/config.mk``: slang, flat, LVT and RVT, empty adder map, ASAP7 WC) on commit eb5f03c's RTL with only the
parameter changed, and read the cell count from ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - ``SLOT_CHARS``
     - cells
     - cell area (um2, macros included)
   * - 24
     - 60,083
     - 13,800
   * - 32
     - 62,188
     - 14,000
   * - 40
     - 64,344
     - 14,200

Every setting lies above the estimate, so we set 24. The slice is about 20% over the estimate at that width. Most of
the excess is in the scaler: the 64 x 64 Booth multiplier with its three stages of sideband is about 21,000 cells, and
the exact-fraction predictor, which tests divisibility by 5^n with a 57-bit modular multiply, adds about 7,000. Both
serve the function (the fast path and the prediction that keeps columns of exact fractions at full rate), so nothing
was cut. With 24 characters a field of up to 24 characters is parsed in hardware, which holds every binary64 printed
to 17 significant digits with a sign and a three-digit exponent (``-1.7976931348623157e+308``). Longer fields get status 3.

An earlier count with hierarchical synthesis read 83,878, 86,025 and 87,646 cells. Kept module boundaries stopped
constants at the compressor inputs, which left logic that served no function, so the flow now synthesizes flat and
those figures are superseded.
