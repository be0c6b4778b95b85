Danville-RCFE
=============

Danville-RCFE is the servo-and-data read front end of a hard disk drive SoC,
built as one flat ASAP7 block, ``rcfe``, at 1.35 GHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   integration
   design_review
