==============================================================================
Mayenne-SET
==============================================================================

Mayenne-SET is the strain elastography tracker of the ultrasound back end, on
IHP SG13G2 at 120 MHz. It tracks the axial displacement between pre- and
post-compression IQ lines, four lines at a time, and returns the strain along
each line. Its documents are numbered as chapters and read in this order:

1. `Mayenne-SET specification <specification.html>`_
2. `Mayenne-SET tracking arithmetic <algorithm.html>`_
3. `Mayenne-SET tracker partition <partition.html>`_
4. `Mayenne-SET interface <interface.html>`_
5. `Mayenne-SET integration notes <integration.html>`_
6. `Mayenne-SET design review <design_review.html>`_
7. `Mayenne-SET verification <verification.html>`_
8. `Mayenne-SET release 1.0 <release.html>`_

Chapters 1 to 4 form the specification. Chapter 5 is for chip integration,
chapter 6 keeps the review of the plan, chapter 7 maps the testbench's
runs to the requirements that they test, and chapter 8 records the release
runs and what stays open.
