Keady-PPHT
==========

Keady-PPHT is a progressive probabilistic Hough line-segment engine in ASAP7 at
1.4 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   checks
