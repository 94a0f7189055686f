# Bump feed points of the drop analysis, written by scripts/bump_sources.py
[power]
sources.VDD = [["M9", 69.000, 19.000], ["M9", 69.000, 23.000], ["M9", 69.000, 27.000], ["M9", 69.000, 31.000], ["M9", 75.000, 19.000], ["M9", 75.000, 23.000], ["M9", 75.000, 27.000], ["M9", 75.000, 31.000], ["M9", 81.000, 19.000], ["M9", 81.000, 23.000], ["M9", 81.000, 27.000], ["M9", 81.000, 31.000], ["M9", 69.000, 69.000], ["M9", 69.000, 73.000], ["M9", 69.000, 77.000], ["M9", 69.000, 81.000], ["M9", 75.000, 69.000], ["M9", 75.000, 73.000], ["M9", 75.000, 77.000], ["M9", 75.000, 81.000], ["M9", 81.000, 69.000], ["M9", 81.000, 73.000], ["M9", 81.000, 77.000], ["M9", 81.000, 81.000], ["M9", 69.000, 119.000], ["M9", 69.000, 123.000], ["M9", 69.000, 127.000], ["M9", 69.000, 131.000], ["M9", 75.000, 119.000], ["M9", 75.000, 123.000], ["M9", 75.000, 127.000], ["M9", 75.000, 131.000], ["M9", 81.000, 119.000], ["M9", 81.000, 123.000], ["M9", 81.000, 127.000], ["M9", 81.000, 131.000], ["M9", 169.000, 19.000], ["M9", 169.000, 23.000], ["M9", 169.000, 27.000], ["M9", 169.000, 31.000], ["M9", 175.000, 19.000], ["M9", 175.000, 23.000], ["M9", 175.000, 27.000], ["M9", 175.000, 31.000], ["M9", 181.000, 19.000], ["M9", 181.000, 23.000], ["M9", 181.000, 27.000], ["M9", 181.000, 31.000], ["M9", 169.000, 69.000], ["M9", 169.000, 73.000], ["M9", 169.000, 77.000], ["M9", 169.000, 81.000], ["M9", 175.000, 69.000], ["M9", 175.000, 73.000], ["M9", 175.000, 77.000], ["M9", 175.000, 81.000], ["M9", 181.000, 69.000], ["M9", 181.000, 73.000], ["M9", 181.000, 77.000], ["M9", 181.000, 81.000], ["M9", 169.000, 119.000], ["M9", 169.000, 123.000], ["M9", 169.000, 127.000], ["M9", 169.000, 131.000], ["M9", 175.000, 119.000], ["M9", 175.000, 123.000], ["M9", 175.000, 127.000], ["M9", 175.000, 131.000], ["M9", 181.000, 119.000], ["M9", 181.000, 123.000], ["M9", 181.000, 127.000], ["M9", 181.000, 131.000], ["M9", 269.000, 19.000], ["M9", 269.000, 23.000], ["M9", 269.000, 27.000], ["M9", 269.000, 31.000], ["M9", 275.000, 19.000], ["M9", 275.000, 23.000], ["M9", 275.000, 27.000], ["M9", 275.000, 31.000], ["M9", 281.000, 19.000], ["M9", 281.000, 23.000], ["M9", 281.000, 27.000], ["M9", 281.000, 31.000], ["M9", 269.000, 69.000], ["M9", 269.000, 73.000], ["M9", 269.000, 77.000], ["M9", 269.000, 81.000], ["M9", 275.000, 69.000], ["M9", 275.000, 73.000], ["M9", 275.000, 77.000], ["M9", 275.000, 81.000], ["M9", 281.000, 69.000], ["M9", 281.000, 73.000], ["M9", 281.000, 77.000], ["M9", 281.000, 81.000], ["M9", 269.000, 119.000], ["M9", 269.000, 123.000], ["M9", 269.000, 127.000], ["M9", 269.000, 131.000], ["M9", 275.000, 119.000], ["M9", 275.000, 123.000], ["M9", 275.000, 127.000], ["M9", 275.000, 131.000], ["M9", 281.000, 119.000], ["M9", 281.000, 123.000], ["M9", 281.000, 127.000], ["M9", 281.000, 131.000], ["M9", 369.000, 19.000], ["M9", 369.000, 23.000], ["M9", 369.000, 27.000], ["M9", 369.000, 31.000], ["M9", 375.000, 19.000], ["M9", 375.000, 23.000], ["M9", 375.000, 27.000], ["M9", 375.000, 31.000], ["M9", 381.000, 19.000], ["M9", 381.000, 23.000], ["M9", 381.000, 27.000], ["M9", 381.000, 31.000], ["M9", 369.000, 69.000], ["M9", 369.000, 73.000], ["M9", 369.000, 77.000], ["M9", 369.000, 81.000], ["M9", 375.000, 69.000], ["M9", 375.000, 73.000], ["M9", 375.000, 77.000], ["M9", 375.000, 81.000], ["M9", 381.000, 69.000], ["M9", 381.000, 73.000], ["M9", 381.000, 77.000], ["M9", 381.000, 81.000], ["M9", 369.000, 119.000], ["M9", 369.000, 123.000], ["M9", 369.000, 127.000], ["M9", 369.000, 131.000], ["M9", 375.000, 119.000], ["M9", 375.000, 123.000], ["M9", 375.000, 127.000], ["M9", 375.000, 131.000], ["M9", 381.000, 119.000], ["M9", 381.000, 123.000], ["M9", 381.000, 127.000], ["M9", 381.000, 131.000], ["M9", 469.000, 19.000], ["M9", 469.000, 23.000], ["M9", 469.000, 27.000], ["M9", 469.000, 31.000], ["M9", 475.000, 19.000], ["M9", 475.000, 23.000], ["M9", 475.000, 27.000], ["M9", 475.000, 31.000], ["M9", 481.000, 19.000], ["M9", 481.000, 23.000], ["M9", 481.000, 27.000], ["M9", 481.000, 31.000], ["M9", 469.000, 69.000], ["M9", 469.000, 73.000], ["M9", 469.000, 77.000], ["M9", 469.000, 81.000], ["M9", 475.000, 69.000], ["M9", 475.000, 73.000], ["M9", 475.000, 77.000], ["M9", 475.000, 81.000], ["M9", 481.000, 69.000], ["M9", 481.000, 73.000], ["M9", 481.000, 77.000], ["M9", 481.000, 81.000], ["M9", 469.000, 119.000], ["M9", 469.000, 123.000], ["M9", 469.000, 127.000], ["M9", 469.000, 131.000], ["M9", 475.000, 119.000], ["M9", 475.000, 123.000], ["M9", 475.000, 127.000], ["M9", 475.000, 131.000], ["M9", 481.000, 119.000], ["M9", 481.000, 123.000], ["M9", 481.000, 127.000], ["M9", 481.000, 131.000], ["M9", 569.000, 19.000], ["M9", 569.000, 23.000], ["M9", 569.000, 27.000], ["M9", 569.000, 31.000], ["M9", 575.000, 19.000], ["M9", 575.000, 23.000], ["M9", 575.000, 27.000], ["M9", 575.000, 31.000], ["M9", 581.000, 19.000], ["M9", 581.000, 23.000], ["M9", 581.000, 27.000], ["M9", 581.000, 31.000], ["M9", 569.000, 69.000], ["M9", 569.000, 73.000], ["M9", 569.000, 77.000], ["M9", 569.000, 81.000], ["M9", 575.000, 69.000], ["M9", 575.000, 73.000], ["M9", 575.000, 77.000], ["M9", 575.000, 81.000], ["M9", 581.000, 69.000], ["M9", 581.000, 73.000], ["M9", 581.000, 77.000], ["M9", 581.000, 81.000], ["M9", 569.000, 119.000], ["M9", 569.000, 123.000], ["M9", 569.000, 127.000], ["M9", 569.000, 131.000], ["M9", 575.000, 119.000], ["M9", 575.000, 123.000], ["M9", 575.000, 127.000], ["M9", 575.000, 131.000], ["M9", 581.000, 119.000], ["M9", 581.000, 123.000], ["M9", 581.000, 127.000], ["M9", 581.000, 131.000], ["M9", 669.000, 19.000], ["M9", 669.000, 23.000], ["M9", 669.000, 27.000], ["M9", 669.000, 31.000], ["M9", 675.000, 19.000], ["M9", 675.000, 23.000], ["M9", 675.000, 27.000], ["M9", 675.000, 31.000], ["M9", 681.000, 19.000], ["M9", 681.000, 23.000], ["M9", 681.000, 27.000], ["M9", 681.000, 31.000], ["M9", 669.000, 69.000], ["M9", 669.000, 73.000], ["M9", 669.000, 77.000], ["M9", 669.000, 81.000], ["M9", 675.000, 69.000], ["M9", 675.000, 73.000], ["M9", 675.000, 77.000], ["M9", 675.000, 81.000], ["M9", 681.000, 69.000], ["M9", 681.000, 73.000], ["M9", 681.000, 77.000], ["M9", 681.000, 81.000], ["M9", 669.000, 119.000], ["M9", 669.000, 123.000], ["M9", 669.000, 127.000], ["M9", 669.000, 131.000], ["M9", 675.000, 119.000], ["M9", 675.000, 123.000], ["M9", 675.000, 127.000], ["M9", 675.000, 131.000], ["M9", 681.000, 119.000], ["M9", 681.000, 123.000], ["M9", 681.000, 127.000], ["M9", 681.000, 131.000]]
sources.VSS = [["M9", 19.000, 19.000], ["M9", 19.000, 23.000], ["M9", 19.000, 27.000], ["M9", 19.000, 31.000], ["M9", 25.000, 19.000], ["M9", 25.000, 23.000], ["M9", 25.000, 27.000], ["M9", 25.000, 31.000], ["M9", 31.000, 19.000], ["M9", 31.000, 23.000], ["M9", 31.000, 27.000], ["M9", 31.000, 31.000], ["M9", 19.000, 69.000], ["M9", 19.000, 73.000], ["M9", 19.000, 77.000], ["M9", 19.000, 81.000], ["M9", 25.000, 69.000], ["M9", 25.000, 73.000], ["M9", 25.000, 77.000], ["M9", 25.000, 81.000], ["M9", 31.000, 69.000], ["M9", 31.000, 73.000], ["M9", 31.000, 77.000], ["M9", 31.000, 81.000], ["M9", 19.000, 119.000], ["M9", 19.000, 123.000], ["M9", 19.000, 127.000], ["M9", 19.000, 131.000], ["M9", 25.000, 119.000], ["M9", 25.000, 123.000], ["M9", 25.000, 127.000], ["M9", 25.000, 131.000], ["M9", 31.000, 119.000], ["M9", 31.000, 123.000], ["M9", 31.000, 127.000], ["M9", 31.000, 131.000], ["M9", 119.000, 19.000], ["M9", 119.000, 23.000], ["M9", 119.000, 27.000], ["M9", 119.000, 31.000], ["M9", 125.000, 19.000], ["M9", 125.000, 23.000], ["M9", 125.000, 27.000], ["M9", 125.000, 31.000], ["M9", 131.000, 19.000], ["M9", 131.000, 23.000], ["M9", 131.000, 27.000], ["M9", 131.000, 31.000], ["M9", 119.000, 69.000], ["M9", 119.000, 73.000], ["M9", 119.000, 77.000], ["M9", 119.000, 81.000], ["M9", 125.000, 69.000], ["M9", 125.000, 73.000], ["M9", 125.000, 77.000], ["M9", 125.000, 81.000], ["M9", 131.000, 69.000], ["M9", 131.000, 73.000], ["M9", 131.000, 77.000], ["M9", 131.000, 81.000], ["M9", 119.000, 119.000], ["M9", 119.000, 123.000], ["M9", 119.000, 127.000], ["M9", 119.000, 131.000], ["M9", 125.000, 119.000], ["M9", 125.000, 123.000], ["M9", 125.000, 127.000], ["M9", 125.000, 131.000], ["M9", 131.000, 119.000], ["M9", 131.000, 123.000], ["M9", 131.000, 127.000], ["M9", 131.000, 131.000], ["M9", 219.000, 19.000], ["M9", 219.000, 23.000], ["M9", 219.000, 27.000], ["M9", 219.000, 31.000], ["M9", 225.000, 19.000], ["M9", 225.000, 23.000], ["M9", 225.000, 27.000], ["M9", 225.000, 31.000], ["M9", 231.000, 19.000], ["M9", 231.000, 23.000], ["M9", 231.000, 27.000], ["M9", 231.000, 31.000], ["M9", 219.000, 69.000], ["M9", 219.000, 73.000], ["M9", 219.000, 77.000], ["M9", 219.000, 81.000], ["M9", 225.000, 69.000], ["M9", 225.000, 73.000], ["M9", 225.000, 77.000], ["M9", 225.000, 81.000], ["M9", 231.000, 69.000], ["M9", 231.000, 73.000], ["M9", 231.000, 77.000], ["M9", 231.000, 81.000], ["M9", 219.000, 119.000], ["M9", 219.000, 123.000], ["M9", 219.000, 127.000], ["M9", 219.000, 131.000], ["M9", 225.000, 119.000], ["M9", 225.000, 123.000], ["M9", 225.000, 127.000], ["M9", 225.000, 131.000], ["M9", 231.000, 119.000], ["M9", 231.000, 123.000], ["M9", 231.000, 127.000], ["M9", 231.000, 131.000], ["M9", 319.000, 19.000], ["M9", 319.000, 23.000], ["M9", 319.000, 27.000], ["M9", 319.000, 31.000], ["M9", 325.000, 19.000], ["M9", 325.000, 23.000], ["M9", 325.000, 27.000], ["M9", 325.000, 31.000], ["M9", 331.000, 19.000], ["M9", 331.000, 23.000], ["M9", 331.000, 27.000], ["M9", 331.000, 31.000], ["M9", 319.000, 69.000], ["M9", 319.000, 73.000], ["M9", 319.000, 77.000], ["M9", 319.000, 81.000], ["M9", 325.000, 69.000], ["M9", 325.000, 73.000], ["M9", 325.000, 77.000], ["M9", 325.000, 81.000], ["M9", 331.000, 69.000], ["M9", 331.000, 73.000], ["M9", 331.000, 77.000], ["M9", 331.000, 81.000], ["M9", 319.000, 119.000], ["M9", 319.000, 123.000], ["M9", 319.000, 127.000], ["M9", 319.000, 131.000], ["M9", 325.000, 119.000], ["M9", 325.000, 123.000], ["M9", 325.000, 127.000], ["M9", 325.000, 131.000], ["M9", 331.000, 119.000], ["M9", 331.000, 123.000], ["M9", 331.000, 127.000], ["M9", 331.000, 131.000], ["M9", 419.000, 19.000], ["M9", 419.000, 23.000], ["M9", 419.000, 27.000], ["M9", 419.000, 31.000], ["M9", 425.000, 19.000], ["M9", 425.000, 23.000], ["M9", 425.000, 27.000], ["M9", 425.000, 31.000], ["M9", 431.000, 19.000], ["M9", 431.000, 23.000], ["M9", 431.000, 27.000], ["M9", 431.000, 31.000], ["M9", 419.000, 69.000], ["M9", 419.000, 73.000], ["M9", 419.000, 77.000], ["M9", 419.000, 81.000], ["M9", 425.000, 69.000], ["M9", 425.000, 73.000], ["M9", 425.000, 77.000], ["M9", 425.000, 81.000], ["M9", 431.000, 69.000], ["M9", 431.000, 73.000], ["M9", 431.000, 77.000], ["M9", 431.000, 81.000], ["M9", 419.000, 119.000], ["M9", 419.000, 123.000], ["M9", 419.000, 127.000], ["M9", 419.000, 131.000], ["M9", 425.000, 119.000], ["M9", 425.000, 123.000], ["M9", 425.000, 127.000], ["M9", 425.000, 131.000], ["M9", 431.000, 119.000], ["M9", 431.000, 123.000], ["M9", 431.000, 127.000], ["M9", 431.000, 131.000], ["M9", 519.000, 19.000], ["M9", 519.000, 23.000], ["M9", 519.000, 27.000], ["M9", 519.000, 31.000], ["M9", 525.000, 19.000], ["M9", 525.000, 23.000], ["M9", 525.000, 27.000], ["M9", 525.000, 31.000], ["M9", 531.000, 19.000], ["M9", 531.000, 23.000], ["M9", 531.000, 27.000], ["M9", 531.000, 31.000], ["M9", 519.000, 69.000], ["M9", 519.000, 73.000], ["M9", 519.000, 77.000], ["M9", 519.000, 81.000], ["M9", 525.000, 69.000], ["M9", 525.000, 73.000], ["M9", 525.000, 77.000], ["M9", 525.000, 81.000], ["M9", 531.000, 69.000], ["M9", 531.000, 73.000], ["M9", 531.000, 77.000], ["M9", 531.000, 81.000], ["M9", 519.000, 119.000], ["M9", 519.000, 123.000], ["M9", 519.000, 127.000], ["M9", 519.000, 131.000], ["M9", 525.000, 119.000], ["M9", 525.000, 123.000], ["M9", 525.000, 127.000], ["M9", 525.000, 131.000], ["M9", 531.000, 119.000], ["M9", 531.000, 123.000], ["M9", 531.000, 127.000], ["M9", 531.000, 131.000], ["M9", 619.000, 19.000], ["M9", 619.000, 23.000], ["M9", 619.000, 27.000], ["M9", 619.000, 31.000], ["M9", 625.000, 19.000], ["M9", 625.000, 23.000], ["M9", 625.000, 27.000], ["M9", 625.000, 31.000], ["M9", 631.000, 19.000], ["M9", 631.000, 23.000], ["M9", 631.000, 27.000], ["M9", 631.000, 31.000], ["M9", 619.000, 69.000], ["M9", 619.000, 73.000], ["M9", 619.000, 77.000], ["M9", 619.000, 81.000], ["M9", 625.000, 69.000], ["M9", 625.000, 73.000], ["M9", 625.000, 77.000], ["M9", 625.000, 81.000], ["M9", 631.000, 69.000], ["M9", 631.000, 73.000], ["M9", 631.000, 77.000], ["M9", 631.000, 81.000], ["M9", 619.000, 119.000], ["M9", 619.000, 123.000], ["M9", 619.000, 127.000], ["M9", 619.000, 131.000], ["M9", 625.000, 119.000], ["M9", 625.000, 123.000], ["M9", 625.000, 127.000], ["M9", 625.000, 131.000], ["M9", 631.000, 119.000], ["M9", 631.000, 123.000], ["M9", 631.000, 127.000], ["M9", 631.000, 131.000], ["M9", 719.000, 19.000], ["M9", 719.000, 23.000], ["M9", 719.000, 27.000], ["M9", 719.000, 31.000], ["M9", 725.000, 19.000], ["M9", 725.000, 23.000], ["M9", 725.000, 27.000], ["M9", 725.000, 31.000], ["M9", 731.000, 19.000], ["M9", 731.000, 23.000], ["M9", 731.000, 27.000], ["M9", 731.000, 31.000], ["M9", 719.000, 69.000], ["M9", 719.000, 73.000], ["M9", 719.000, 77.000], ["M9", 719.000, 81.000], ["M9", 725.000, 69.000], ["M9", 725.000, 73.000], ["M9", 725.000, 77.000], ["M9", 725.000, 81.000], ["M9", 731.000, 69.000], ["M9", 731.000, 73.000], ["M9", 731.000, 77.000], ["M9", 731.000, 81.000], ["M9", 719.000, 119.000], ["M9", 719.000, 123.000], ["M9", 719.000, 127.000], ["M9", 719.000, 131.000], ["M9", 725.000, 119.000], ["M9", 725.000, 123.000], ["M9", 725.000, 127.000], ["M9", 725.000, 131.000], ["M9", 731.000, 119.000], ["M9", 731.000, 123.000], ["M9", 731.000, 127.000], ["M9", 731.000, 131.000]]
