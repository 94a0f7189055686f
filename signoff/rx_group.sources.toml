# Bump feed points of the drop analysis, written by flow/floorplan/floorplan.py
[power]
sources.VDD = [["M9", 25.000, 19.000], ["M9", 25.000, 23.000], ["M9", 25.000, 27.000], ["M9", 25.000, 31.000], ["M9", 25.000, 69.000], ["M9", 25.000, 73.000], ["M9", 25.000, 77.000], ["M9", 25.000, 81.000], ["M9", 25.000, 119.000], ["M9", 25.000, 123.000], ["M9", 25.000, 127.000], ["M9", 25.000, 131.000], ["M9", 125.000, 19.000], ["M9", 125.000, 23.000], ["M9", 125.000, 27.000], ["M9", 125.000, 31.000], ["M9", 125.000, 69.000], ["M9", 125.000, 73.000], ["M9", 125.000, 77.000], ["M9", 125.000, 81.000], ["M9", 125.000, 119.000], ["M9", 125.000, 123.000], ["M9", 125.000, 127.000], ["M9", 125.000, 131.000], ["M9", 225.000, 19.000], ["M9", 225.000, 23.000], ["M9", 225.000, 27.000], ["M9", 225.000, 31.000], ["M9", 225.000, 69.000], ["M9", 225.000, 73.000], ["M9", 225.000, 77.000], ["M9", 225.000, 81.000], ["M9", 225.000, 119.000], ["M9", 225.000, 123.000], ["M9", 225.000, 127.000], ["M9", 225.000, 131.000], ["M9", 325.000, 19.000], ["M9", 325.000, 23.000], ["M9", 325.000, 27.000], ["M9", 325.000, 31.000], ["M9", 325.000, 69.000], ["M9", 325.000, 73.000], ["M9", 325.000, 77.000], ["M9", 325.000, 81.000], ["M9", 325.000, 119.000], ["M9", 325.000, 123.000], ["M9", 325.000, 127.000], ["M9", 325.000, 131.000], ["M9", 425.000, 19.000], ["M9", 425.000, 23.000], ["M9", 425.000, 27.000], ["M9", 425.000, 31.000], ["M9", 425.000, 69.000], ["M9", 425.000, 73.000], ["M9", 425.000, 77.000], ["M9", 425.000, 81.000], ["M9", 425.000, 119.000], ["M9", 425.000, 123.000], ["M9", 425.000, 127.000], ["M9", 425.000, 131.000], ["M9", 525.000, 19.000], ["M9", 525.000, 23.000], ["M9", 525.000, 27.000], ["M9", 525.000, 31.000], ["M9", 525.000, 69.000], ["M9", 525.000, 73.000], ["M9", 525.000, 77.000], ["M9", 525.000, 81.000], ["M9", 525.000, 119.000], ["M9", 525.000, 123.000], ["M9", 525.000, 127.000], ["M9", 525.000, 131.000], ["M9", 625.000, 19.000], ["M9", 625.000, 23.000], ["M9", 625.000, 27.000], ["M9", 625.000, 31.000], ["M9", 625.000, 69.000], ["M9", 625.000, 73.000], ["M9", 625.000, 77.000], ["M9", 625.000, 81.000], ["M9", 625.000, 119.000], ["M9", 625.000, 123.000], ["M9", 625.000, 127.000], ["M9", 625.000, 131.000], ["M9", 725.000, 19.000], ["M9", 725.000, 23.000], ["M9", 725.000, 27.000], ["M9", 725.000, 31.000], ["M9", 725.000, 69.000], ["M9", 725.000, 73.000], ["M9", 725.000, 77.000], ["M9", 725.000, 81.000], ["M9", 725.000, 119.000], ["M9", 725.000, 123.000], ["M9", 725.000, 127.000], ["M9", 725.000, 131.000]]
sources.VSS = [["M9", 75.000, 19.000], ["M9", 75.000, 23.000], ["M9", 75.000, 27.000], ["M9", 75.000, 31.000], ["M9", 75.000, 69.000], ["M9", 75.000, 73.000], ["M9", 75.000, 77.000], ["M9", 75.000, 81.000], ["M9", 75.000, 119.000], ["M9", 75.000, 123.000], ["M9", 75.000, 127.000], ["M9", 75.000, 131.000], ["M9", 175.000, 19.000], ["M9", 175.000, 23.000], ["M9", 175.000, 27.000], ["M9", 175.000, 31.000], ["M9", 175.000, 69.000], ["M9", 175.000, 73.000], ["M9", 175.000, 77.000], ["M9", 175.000, 81.000], ["M9", 175.000, 119.000], ["M9", 175.000, 123.000], ["M9", 175.000, 127.000], ["M9", 175.000, 131.000], ["M9", 275.000, 19.000], ["M9", 275.000, 23.000], ["M9", 275.000, 27.000], ["M9", 275.000, 31.000], ["M9", 275.000, 69.000], ["M9", 275.000, 73.000], ["M9", 275.000, 77.000], ["M9", 275.000, 81.000], ["M9", 275.000, 119.000], ["M9", 275.000, 123.000], ["M9", 275.000, 127.000], ["M9", 275.000, 131.000], ["M9", 375.000, 19.000], ["M9", 375.000, 23.000], ["M9", 375.000, 27.000], ["M9", 375.000, 31.000], ["M9", 375.000, 69.000], ["M9", 375.000, 73.000], ["M9", 375.000, 77.000], ["M9", 375.000, 81.000], ["M9", 375.000, 119.000], ["M9", 375.000, 123.000], ["M9", 375.000, 127.000], ["M9", 375.000, 131.000], ["M9", 475.000, 19.000], ["M9", 475.000, 23.000], ["M9", 475.000, 27.000], ["M9", 475.000, 31.000], ["M9", 475.000, 69.000], ["M9", 475.000, 73.000], ["M9", 475.000, 77.000], ["M9", 475.000, 81.000], ["M9", 475.000, 119.000], ["M9", 475.000, 123.000], ["M9", 475.000, 127.000], ["M9", 475.000, 131.000], ["M9", 575.000, 19.000], ["M9", 575.000, 23.000], ["M9", 575.000, 27.000], ["M9", 575.000, 31.000], ["M9", 575.000, 69.000], ["M9", 575.000, 73.000], ["M9", 575.000, 77.000], ["M9", 575.000, 81.000], ["M9", 575.000, 119.000], ["M9", 575.000, 123.000], ["M9", 575.000, 127.000], ["M9", 575.000, 131.000], ["M9", 675.000, 19.000], ["M9", 675.000, 23.000], ["M9", 675.000, 27.000], ["M9", 675.000, 31.000], ["M9", 675.000, 69.000], ["M9", 675.000, 73.000], ["M9", 675.000, 77.000], ["M9", 675.000, 81.000], ["M9", 675.000, 119.000], ["M9", 675.000, 123.000], ["M9", 675.000, 127.000], ["M9", 675.000, 131.000]]
