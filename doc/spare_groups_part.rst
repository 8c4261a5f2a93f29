.. Written by flow/spare_table.py from build/spare12/ftnd_part/14_spare.def, build/spare22/ftnd_part/14_spare.def; do not edit.

=========  ==============  =======================  ==================================
Group      Place           Lowest cell origin (um)  Tie nets
=========  ==============  =======================  ==================================
spare_g00  partition grid  15.390 12.690            spare_g00_tie_hi, spare_g00_tie_lo
spare_g01  partition grid  47.952 12.690            spare_g01_tie_hi, spare_g01_tie_lo
spare_g02  partition grid  79.920 12.960            spare_g02_tie_hi, spare_g02_tie_lo
spare_g03  partition grid  112.698 12.690           spare_g03_tie_hi, spare_g03_tie_lo
spare_g04  partition grid  19.224 39.960            spare_g04_tie_hi, spare_g04_tie_lo
spare_g05  partition grid  47.952 40.230            spare_g05_tie_hi, spare_g05_tie_lo
spare_g06  partition grid  80.406 40.230            spare_g06_tie_hi, spare_g06_tie_lo
spare_g07  partition grid  108.594 39.960           spare_g07_tie_hi, spare_g07_tie_lo
spare_g08  partition grid  19.548 67.500            spare_g08_tie_hi, spare_g08_tie_lo
spare_g09  partition grid  47.790 67.230            spare_g09_tie_hi, spare_g09_tie_lo
spare_g10  partition grid  80.028 67.230            spare_g10_tie_hi, spare_g10_tie_lo
spare_g11  partition grid  107.892 66.960           spare_g11_tie_hi, spare_g11_tie_lo
=========  ==============  =======================  ==================================
