.. Written by flow/spare_table.py from build/spare12/ftnd_cluster/14_spare.def, build/spare22/ftnd_cluster/14_spare.def; do not edit.

=========  ============================  =======================  ==================================
Group      Place                         Lowest cell origin (um)  Tie nets
=========  ============================  =======================  ==================================
spare_g00  by the ingress port register  123.228 33.210           spare_g00_tie_hi, spare_g00_tie_lo
spare_g01  by the ingress port register  137.376 33.210           spare_g01_tie_hi, spare_g01_tie_lo
spare_g02  by the ingress port register  123.390 43.200           spare_g02_tie_hi, spare_g02_tie_lo
spare_g03  by the ingress port register  137.214 43.200           spare_g03_tie_hi, spare_g03_tie_lo
spare_g04  by the egress port register   407.052 20.790           spare_g04_tie_hi, spare_g04_tie_lo
spare_g05  by the egress port register   421.200 20.790           spare_g05_tie_hi, spare_g05_tie_lo
spare_g06  by the egress port register   406.728 30.780           spare_g06_tie_hi, spare_g06_tie_lo
spare_g07  by the egress port register   421.200 30.780           spare_g07_tie_hi, spare_g07_tie_lo
spare_g08  by the rst_n input            247.266 3.510            spare_g08_tie_hi, spare_g08_tie_lo
spare_g09  by the rst_n input            255.258 9.450            spare_g09_tie_hi, spare_g09_tie_lo
spare_g10  by the rst_n input            263.142 9.450            spare_g10_tie_hi, spare_g10_tie_lo
spare_g11  by the rst_n input            271.242 3.510            spare_g11_tie_hi, spare_g11_tie_lo
spare_g12  rst_n path, west              224.100 45.090           spare_g12_tie_hi, spare_g12_tie_lo
spare_g13  rst_n path, west              186.138 45.090           spare_g13_tie_hi, spare_g13_tie_lo
spare_g14  rst_n path, west              94.284 19.170            spare_g14_tie_hi, spare_g14_tie_lo
spare_g15  rst_n path, west              44.226 11.340            spare_g15_tie_hi, spare_g15_tie_lo
spare_g16  rst_n path, west end          5.292 7.290              spare_g16_tie_hi, spare_g16_tie_lo
spare_g17  rst_n path, east              319.302 11.340           spare_g17_tie_hi, spare_g17_tie_lo
spare_g18  rst_n path, east              379.242 11.340           spare_g18_tie_hi, spare_g18_tie_lo
spare_g19  rst_n path, east              479.304 11.340           spare_g19_tie_hi, spare_g19_tie_lo
spare_g20  rst_n path, east end          554.040 6.210            spare_g20_tie_hi, spare_g20_tie_lo
spare_g21  south band                    59.292 29.160            spare_g21_tie_hi, spare_g21_tie_lo
spare_g22  south band                    299.160 29.160           spare_g22_tie_hi, spare_g22_tie_lo
spare_g23  south band                    519.156 29.160           spare_g23_tie_hi, spare_g23_tie_lo
spare_g24  middle channel                69.282 139.860           spare_g24_tie_hi, spare_g24_tie_lo
spare_g25  middle channel                209.142 139.860          spare_g25_tie_hi, spare_g25_tie_lo
spare_g26  middle channel                349.218 139.860          spare_g26_tie_hi, spare_g26_tie_lo
spare_g27  middle channel                489.294 139.860          spare_g27_tie_hi, spare_g27_tie_lo
spare_g28  channel between columns       137.754 94.230           spare_g28_tie_hi, spare_g28_tie_lo
spare_g29  channel between columns       279.882 94.230           spare_g29_tie_hi, spare_g29_tie_lo
spare_g30  channel between columns       422.010 94.230           spare_g30_tie_hi, spare_g30_tie_lo
spare_g31  channel between columns       279.828 189.270          spare_g31_tie_hi, spare_g31_tie_lo
=========  ============================  =======================  ==================================
