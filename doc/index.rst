==========================
Micromap array block cache
==========================

The micromap array block cache answers opacity-micromap lookups for the ray-triangle
intersection units of one streaming multiprocessor. It is built on ASAP7 as a top level and
a bank partition placed eight times, signed off at 960 MHz and taken to 1.0 GHz by a timing
ECO.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol
   integration
   design_review
