# written by flow/bumps.py from the top's floorplan: 4 x 19 bumps at 43.2 um, 16.0 um pads over the M9 straps
[power]
sources.VDD = [["M9", 27.000, 15.600], ["M9", 27.000, 19.600], ["M9", 27.000, 23.600], ["M9", 27.000, 27.600], ["M9", 16.200, 15.600], ["M9", 16.200, 19.600], ["M9", 16.200, 23.600], ["M9", 16.200, 27.600], ["M9", 113.400, 15.600], ["M9", 113.400, 19.600], ["M9", 113.400, 23.600], ["M9", 113.400, 27.600], ["M9", 102.600, 15.600], ["M9", 102.600, 19.600], ["M9", 102.600, 23.600], ["M9", 102.600, 27.600], ["M9", 199.800, 15.600], ["M9", 199.800, 19.600], ["M9", 199.800, 23.600], ["M9", 199.800, 27.600], ["M9", 189.000, 15.600], ["M9", 189.000, 19.600], ["M9", 189.000, 23.600], ["M9", 189.000, 27.600], ["M9", 286.200, 15.600], ["M9", 286.200, 19.600], ["M9", 286.200, 23.600], ["M9", 286.200, 27.600], ["M9", 275.400, 15.600], ["M9", 275.400, 19.600], ["M9", 275.400, 23.600], ["M9", 275.400, 27.600], ["M9", 372.600, 15.600], ["M9", 372.600, 19.600], ["M9", 372.600, 23.600], ["M9", 372.600, 27.600], ["M9", 361.800, 15.600], ["M9", 361.800, 19.600], ["M9", 361.800, 23.600], ["M9", 361.800, 27.600], ["M9", 459.000, 15.600], ["M9", 459.000, 19.600], ["M9", 459.000, 23.600], ["M9", 459.000, 27.600], ["M9", 448.200, 15.600], ["M9", 448.200, 19.600], ["M9", 448.200, 23.600], ["M9", 448.200, 27.600], ["M9", 545.400, 15.600], ["M9", 545.400, 19.600], ["M9", 545.400, 23.600], ["M9", 545.400, 27.600], ["M9", 534.600, 15.600], ["M9", 534.600, 19.600], ["M9", 534.600, 23.600], ["M9", 534.600, 27.600], ["M9", 631.800, 15.600], ["M9", 631.800, 19.600], ["M9", 631.800, 23.600], ["M9", 631.800, 27.600], ["M9", 621.000, 15.600], ["M9", 621.000, 19.600], ["M9", 621.000, 23.600], ["M9", 621.000, 27.600], ["M9", 718.200, 15.600], ["M9", 718.200, 19.600], ["M9", 718.200, 23.600], ["M9", 718.200, 27.600], ["M9", 707.400, 15.600], ["M9", 707.400, 19.600], ["M9", 707.400, 23.600], ["M9", 707.400, 27.600], ["M9", 804.600, 15.600], ["M9", 804.600, 19.600], ["M9", 804.600, 23.600], ["M9", 804.600, 27.600], ["M9", 793.800, 15.600], ["M9", 793.800, 19.600], ["M9", 793.800, 23.600], ["M9", 793.800, 27.600], ["M9", 70.200, 58.800], ["M9", 70.200, 62.800], ["M9", 70.200, 66.800], ["M9", 70.200, 70.800], ["M9", 59.400, 58.800], ["M9", 59.400, 62.800], ["M9", 59.400, 66.800], ["M9", 59.400, 70.800], ["M9", 156.600, 58.800], ["M9", 156.600, 62.800], ["M9", 156.600, 66.800], ["M9", 156.600, 70.800], ["M9", 145.800, 58.800], ["M9", 145.800, 62.800], ["M9", 145.800, 66.800], ["M9", 145.800, 70.800], ["M9", 243.000, 58.800], ["M9", 243.000, 62.800], ["M9", 243.000, 66.800], ["M9", 243.000, 70.800], ["M9", 232.200, 58.800], ["M9", 232.200, 62.800], ["M9", 232.200, 66.800], ["M9", 232.200, 70.800], ["M9", 329.400, 58.800], ["M9", 329.400, 62.800], ["M9", 329.400, 66.800], ["M9", 329.400, 70.800], ["M9", 318.600, 58.800], ["M9", 318.600, 62.800], ["M9", 318.600, 66.800], ["M9", 318.600, 70.800], ["M9", 415.800, 58.800], ["M9", 415.800, 62.800], ["M9", 415.800, 66.800], ["M9", 415.800, 70.800], ["M9", 405.000, 58.800], ["M9", 405.000, 62.800], ["M9", 405.000, 66.800], ["M9", 405.000, 70.800], ["M9", 502.200, 58.800], ["M9", 502.200, 62.800], ["M9", 502.200, 66.800], ["M9", 502.200, 70.800], ["M9", 491.400, 58.800], ["M9", 491.400, 62.800], ["M9", 491.400, 66.800], ["M9", 491.400, 70.800], ["M9", 588.600, 58.800], ["M9", 588.600, 62.800], ["M9", 588.600, 66.800], ["M9", 588.600, 70.800], ["M9", 577.800, 58.800], ["M9", 577.800, 62.800], ["M9", 577.800, 66.800], ["M9", 577.800, 70.800], ["M9", 675.000, 58.800], ["M9", 675.000, 62.800], ["M9", 675.000, 66.800], ["M9", 675.000, 70.800], ["M9", 664.200, 58.800], ["M9", 664.200, 62.800], ["M9", 664.200, 66.800], ["M9", 664.200, 70.800], ["M9", 761.400, 58.800], ["M9", 761.400, 62.800], ["M9", 761.400, 66.800], ["M9", 761.400, 70.800], ["M9", 750.600, 58.800], ["M9", 750.600, 62.800], ["M9", 750.600, 66.800], ["M9", 750.600, 70.800], ["M9", 27.000, 102.000], ["M9", 27.000, 106.000], ["M9", 27.000, 110.000], ["M9", 27.000, 114.000], ["M9", 16.200, 102.000], ["M9", 16.200, 106.000], ["M9", 16.200, 110.000], ["M9", 16.200, 114.000], ["M9", 113.400, 102.000], ["M9", 113.400, 106.000], ["M9", 113.400, 110.000], ["M9", 113.400, 114.000], ["M9", 102.600, 102.000], ["M9", 102.600, 106.000], ["M9", 102.600, 110.000], ["M9", 102.600, 114.000], ["M9", 199.800, 102.000], ["M9", 199.800, 106.000], ["M9", 199.800, 110.000], ["M9", 199.800, 114.000], ["M9", 189.000, 102.000], ["M9", 189.000, 106.000], ["M9", 189.000, 110.000], ["M9", 189.000, 114.000], ["M9", 286.200, 102.000], ["M9", 286.200, 106.000], ["M9", 286.200, 110.000], ["M9", 286.200, 114.000], ["M9", 275.400, 102.000], ["M9", 275.400, 106.000], ["M9", 275.400, 110.000], ["M9", 275.400, 114.000], ["M9", 372.600, 102.000], ["M9", 372.600, 106.000], ["M9", 372.600, 110.000], ["M9", 372.600, 114.000], ["M9", 361.800, 102.000], ["M9", 361.800, 106.000], ["M9", 361.800, 110.000], ["M9", 361.800, 114.000], ["M9", 459.000, 102.000], ["M9", 459.000, 106.000], ["M9", 459.000, 110.000], ["M9", 459.000, 114.000], ["M9", 448.200, 102.000], ["M9", 448.200, 106.000], ["M9", 448.200, 110.000], ["M9", 448.200, 114.000], ["M9", 545.400, 102.000], ["M9", 545.400, 106.000], ["M9", 545.400, 110.000], ["M9", 545.400, 114.000], ["M9", 534.600, 102.000], ["M9", 534.600, 106.000], ["M9", 534.600, 110.000], ["M9", 534.600, 114.000], ["M9", 631.800, 102.000], ["M9", 631.800, 106.000], ["M9", 631.800, 110.000], ["M9", 631.800, 114.000], ["M9", 621.000, 102.000], ["M9", 621.000, 106.000], ["M9", 621.000, 110.000], ["M9", 621.000, 114.000], ["M9", 718.200, 102.000], ["M9", 718.200, 106.000], ["M9", 718.200, 110.000], ["M9", 718.200, 114.000], ["M9", 707.400, 102.000], ["M9", 707.400, 106.000], ["M9", 707.400, 110.000], ["M9", 707.400, 114.000], ["M9", 804.600, 102.000], ["M9", 804.600, 106.000], ["M9", 804.600, 110.000], ["M9", 804.600, 114.000], ["M9", 793.800, 102.000], ["M9", 793.800, 106.000], ["M9", 793.800, 110.000], ["M9", 793.800, 114.000], ["M9", 70.200, 145.200], ["M9", 70.200, 149.200], ["M9", 70.200, 153.200], ["M9", 70.200, 157.200], ["M9", 59.400, 145.200], ["M9", 59.400, 149.200], ["M9", 59.400, 153.200], ["M9", 59.400, 157.200], ["M9", 156.600, 145.200], ["M9", 156.600, 149.200], ["M9", 156.600, 153.200], ["M9", 156.600, 157.200], ["M9", 145.800, 145.200], ["M9", 145.800, 149.200], ["M9", 145.800, 153.200], ["M9", 145.800, 157.200], ["M9", 243.000, 145.200], ["M9", 243.000, 149.200], ["M9", 243.000, 153.200], ["M9", 243.000, 157.200], ["M9", 232.200, 145.200], ["M9", 232.200, 149.200], ["M9", 232.200, 153.200], ["M9", 232.200, 157.200], ["M9", 329.400, 145.200], ["M9", 329.400, 149.200], ["M9", 329.400, 153.200], ["M9", 329.400, 157.200], ["M9", 318.600, 145.200], ["M9", 318.600, 149.200], ["M9", 318.600, 153.200], ["M9", 318.600, 157.200], ["M9", 415.800, 145.200], ["M9", 415.800, 149.200], ["M9", 415.800, 153.200], ["M9", 415.800, 157.200], ["M9", 405.000, 145.200], ["M9", 405.000, 149.200], ["M9", 405.000, 153.200], ["M9", 405.000, 157.200], ["M9", 502.200, 145.200], ["M9", 502.200, 149.200], ["M9", 502.200, 153.200], ["M9", 502.200, 157.200], ["M9", 491.400, 145.200], ["M9", 491.400, 149.200], ["M9", 491.400, 153.200], ["M9", 491.400, 157.200], ["M9", 588.600, 145.200], ["M9", 588.600, 149.200], ["M9", 588.600, 153.200], ["M9", 588.600, 157.200], ["M9", 577.800, 145.200], ["M9", 577.800, 149.200], ["M9", 577.800, 153.200], ["M9", 577.800, 157.200], ["M9", 675.000, 145.200], ["M9", 675.000, 149.200], ["M9", 675.000, 153.200], ["M9", 675.000, 157.200], ["M9", 664.200, 145.200], ["M9", 664.200, 149.200], ["M9", 664.200, 153.200], ["M9", 664.200, 157.200], ["M9", 761.400, 145.200], ["M9", 761.400, 149.200], ["M9", 761.400, 153.200], ["M9", 761.400, 157.200], ["M9", 750.600, 145.200], ["M9", 750.600, 149.200], ["M9", 750.600, 153.200], ["M9", 750.600, 157.200]]
sources.VSS = [["M9", 67.600, 15.600], ["M9", 67.600, 19.600], ["M9", 67.600, 23.600], ["M9", 67.600, 27.600], ["M9", 57.200, 15.600], ["M9", 57.200, 19.600], ["M9", 57.200, 23.600], ["M9", 57.200, 27.600], ["M9", 154.000, 15.600], ["M9", 154.000, 19.600], ["M9", 154.000, 23.600], ["M9", 154.000, 27.600], ["M9", 143.600, 15.600], ["M9", 143.600, 19.600], ["M9", 143.600, 23.600], ["M9", 143.600, 27.600], ["M9", 240.400, 15.600], ["M9", 240.400, 19.600], ["M9", 240.400, 23.600], ["M9", 240.400, 27.600], ["M9", 230.000, 15.600], ["M9", 230.000, 19.600], ["M9", 230.000, 23.600], ["M9", 230.000, 27.600], ["M9", 326.800, 15.600], ["M9", 326.800, 19.600], ["M9", 326.800, 23.600], ["M9", 326.800, 27.600], ["M9", 316.400, 15.600], ["M9", 316.400, 19.600], ["M9", 316.400, 23.600], ["M9", 316.400, 27.600], ["M9", 413.200, 15.600], ["M9", 413.200, 19.600], ["M9", 413.200, 23.600], ["M9", 413.200, 27.600], ["M9", 402.800, 15.600], ["M9", 402.800, 19.600], ["M9", 402.800, 23.600], ["M9", 402.800, 27.600], ["M9", 499.600, 15.600], ["M9", 499.600, 19.600], ["M9", 499.600, 23.600], ["M9", 499.600, 27.600], ["M9", 489.200, 15.600], ["M9", 489.200, 19.600], ["M9", 489.200, 23.600], ["M9", 489.200, 27.600], ["M9", 586.000, 15.600], ["M9", 586.000, 19.600], ["M9", 586.000, 23.600], ["M9", 586.000, 27.600], ["M9", 575.600, 15.600], ["M9", 575.600, 19.600], ["M9", 575.600, 23.600], ["M9", 575.600, 27.600], ["M9", 672.400, 15.600], ["M9", 672.400, 19.600], ["M9", 672.400, 23.600], ["M9", 672.400, 27.600], ["M9", 662.000, 15.600], ["M9", 662.000, 19.600], ["M9", 662.000, 23.600], ["M9", 662.000, 27.600], ["M9", 758.800, 15.600], ["M9", 758.800, 19.600], ["M9", 758.800, 23.600], ["M9", 758.800, 27.600], ["M9", 748.400, 15.600], ["M9", 748.400, 19.600], ["M9", 748.400, 23.600], ["M9", 748.400, 27.600], ["M9", 24.400, 58.800], ["M9", 24.400, 62.800], ["M9", 24.400, 66.800], ["M9", 24.400, 70.800], ["M9", 14.000, 58.800], ["M9", 14.000, 62.800], ["M9", 14.000, 66.800], ["M9", 14.000, 70.800], ["M9", 110.800, 58.800], ["M9", 110.800, 62.800], ["M9", 110.800, 66.800], ["M9", 110.800, 70.800], ["M9", 100.400, 58.800], ["M9", 100.400, 62.800], ["M9", 100.400, 66.800], ["M9", 100.400, 70.800], ["M9", 197.200, 58.800], ["M9", 197.200, 62.800], ["M9", 197.200, 66.800], ["M9", 197.200, 70.800], ["M9", 186.800, 58.800], ["M9", 186.800, 62.800], ["M9", 186.800, 66.800], ["M9", 186.800, 70.800], ["M9", 283.600, 58.800], ["M9", 283.600, 62.800], ["M9", 283.600, 66.800], ["M9", 283.600, 70.800], ["M9", 273.200, 58.800], ["M9", 273.200, 62.800], ["M9", 273.200, 66.800], ["M9", 273.200, 70.800], ["M9", 370.000, 58.800], ["M9", 370.000, 62.800], ["M9", 370.000, 66.800], ["M9", 370.000, 70.800], ["M9", 359.600, 58.800], ["M9", 359.600, 62.800], ["M9", 359.600, 66.800], ["M9", 359.600, 70.800], ["M9", 456.400, 58.800], ["M9", 456.400, 62.800], ["M9", 456.400, 66.800], ["M9", 456.400, 70.800], ["M9", 446.000, 58.800], ["M9", 446.000, 62.800], ["M9", 446.000, 66.800], ["M9", 446.000, 70.800], ["M9", 542.800, 58.800], ["M9", 542.800, 62.800], ["M9", 542.800, 66.800], ["M9", 542.800, 70.800], ["M9", 532.400, 58.800], ["M9", 532.400, 62.800], ["M9", 532.400, 66.800], ["M9", 532.400, 70.800], ["M9", 629.200, 58.800], ["M9", 629.200, 62.800], ["M9", 629.200, 66.800], ["M9", 629.200, 70.800], ["M9", 618.800, 58.800], ["M9", 618.800, 62.800], ["M9", 618.800, 66.800], ["M9", 618.800, 70.800], ["M9", 715.600, 58.800], ["M9", 715.600, 62.800], ["M9", 715.600, 66.800], ["M9", 715.600, 70.800], ["M9", 705.200, 58.800], ["M9", 705.200, 62.800], ["M9", 705.200, 66.800], ["M9", 705.200, 70.800], ["M9", 802.000, 58.800], ["M9", 802.000, 62.800], ["M9", 802.000, 66.800], ["M9", 802.000, 70.800], ["M9", 791.600, 58.800], ["M9", 791.600, 62.800], ["M9", 791.600, 66.800], ["M9", 791.600, 70.800], ["M9", 67.600, 102.000], ["M9", 67.600, 106.000], ["M9", 67.600, 110.000], ["M9", 67.600, 114.000], ["M9", 57.200, 102.000], ["M9", 57.200, 106.000], ["M9", 57.200, 110.000], ["M9", 57.200, 114.000], ["M9", 154.000, 102.000], ["M9", 154.000, 106.000], ["M9", 154.000, 110.000], ["M9", 154.000, 114.000], ["M9", 143.600, 102.000], ["M9", 143.600, 106.000], ["M9", 143.600, 110.000], ["M9", 143.600, 114.000], ["M9", 240.400, 102.000], ["M9", 240.400, 106.000], ["M9", 240.400, 110.000], ["M9", 240.400, 114.000], ["M9", 230.000, 102.000], ["M9", 230.000, 106.000], ["M9", 230.000, 110.000], ["M9", 230.000, 114.000], ["M9", 326.800, 102.000], ["M9", 326.800, 106.000], ["M9", 326.800, 110.000], ["M9", 326.800, 114.000], ["M9", 316.400, 102.000], ["M9", 316.400, 106.000], ["M9", 316.400, 110.000], ["M9", 316.400, 114.000], ["M9", 413.200, 102.000], ["M9", 413.200, 106.000], ["M9", 413.200, 110.000], ["M9", 413.200, 114.000], ["M9", 402.800, 102.000], ["M9", 402.800, 106.000], ["M9", 402.800, 110.000], ["M9", 402.800, 114.000], ["M9", 499.600, 102.000], ["M9", 499.600, 106.000], ["M9", 499.600, 110.000], ["M9", 499.600, 114.000], ["M9", 489.200, 102.000], ["M9", 489.200, 106.000], ["M9", 489.200, 110.000], ["M9", 489.200, 114.000], ["M9", 586.000, 102.000], ["M9", 586.000, 106.000], ["M9", 586.000, 110.000], ["M9", 586.000, 114.000], ["M9", 575.600, 102.000], ["M9", 575.600, 106.000], ["M9", 575.600, 110.000], ["M9", 575.600, 114.000], ["M9", 672.400, 102.000], ["M9", 672.400, 106.000], ["M9", 672.400, 110.000], ["M9", 672.400, 114.000], ["M9", 662.000, 102.000], ["M9", 662.000, 106.000], ["M9", 662.000, 110.000], ["M9", 662.000, 114.000], ["M9", 758.800, 102.000], ["M9", 758.800, 106.000], ["M9", 758.800, 110.000], ["M9", 758.800, 114.000], ["M9", 748.400, 102.000], ["M9", 748.400, 106.000], ["M9", 748.400, 110.000], ["M9", 748.400, 114.000], ["M9", 24.400, 145.200], ["M9", 24.400, 149.200], ["M9", 24.400, 153.200], ["M9", 24.400, 157.200], ["M9", 14.000, 145.200], ["M9", 14.000, 149.200], ["M9", 14.000, 153.200], ["M9", 14.000, 157.200], ["M9", 110.800, 145.200], ["M9", 110.800, 149.200], ["M9", 110.800, 153.200], ["M9", 110.800, 157.200], ["M9", 100.400, 145.200], ["M9", 100.400, 149.200], ["M9", 100.400, 153.200], ["M9", 100.400, 157.200], ["M9", 197.200, 145.200], ["M9", 197.200, 149.200], ["M9", 197.200, 153.200], ["M9", 197.200, 157.200], ["M9", 186.800, 145.200], ["M9", 186.800, 149.200], ["M9", 186.800, 153.200], ["M9", 186.800, 157.200], ["M9", 283.600, 145.200], ["M9", 283.600, 149.200], ["M9", 283.600, 153.200], ["M9", 283.600, 157.200], ["M9", 273.200, 145.200], ["M9", 273.200, 149.200], ["M9", 273.200, 153.200], ["M9", 273.200, 157.200], ["M9", 370.000, 145.200], ["M9", 370.000, 149.200], ["M9", 370.000, 153.200], ["M9", 370.000, 157.200], ["M9", 359.600, 145.200], ["M9", 359.600, 149.200], ["M9", 359.600, 153.200], ["M9", 359.600, 157.200], ["M9", 456.400, 145.200], ["M9", 456.400, 149.200], ["M9", 456.400, 153.200], ["M9", 456.400, 157.200], ["M9", 446.000, 145.200], ["M9", 446.000, 149.200], ["M9", 446.000, 153.200], ["M9", 446.000, 157.200], ["M9", 542.800, 145.200], ["M9", 542.800, 149.200], ["M9", 542.800, 153.200], ["M9", 542.800, 157.200], ["M9", 532.400, 145.200], ["M9", 532.400, 149.200], ["M9", 532.400, 153.200], ["M9", 532.400, 157.200], ["M9", 629.200, 145.200], ["M9", 629.200, 149.200], ["M9", 629.200, 153.200], ["M9", 629.200, 157.200], ["M9", 618.800, 145.200], ["M9", 618.800, 149.200], ["M9", 618.800, 153.200], ["M9", 618.800, 157.200], ["M9", 715.600, 145.200], ["M9", 715.600, 149.200], ["M9", 715.600, 153.200], ["M9", 715.600, 157.200], ["M9", 705.200, 145.200], ["M9", 705.200, 149.200], ["M9", 705.200, 153.200], ["M9", 705.200, 157.200], ["M9", 802.000, 145.200], ["M9", 802.000, 149.200], ["M9", 802.000, 153.200], ["M9", 802.000, 157.200], ["M9", 791.600, 145.200], ["M9", 791.600, 149.200], ["M9", 791.600, 153.200], ["M9", 791.600, 157.200]]
