# Bump feed points of the drop analysis, written by scripts/bump_sources.py
[power]
sources.VDD = [["M9", 74.200, 19.000], ["M9", 74.200, 23.000], ["M9", 74.200, 27.000], ["M9", 74.200, 31.000], ["M9", 74.200, 69.000], ["M9", 74.200, 73.000], ["M9", 74.200, 77.000], ["M9", 74.200, 81.000], ["M9", 74.200, 119.000], ["M9", 74.200, 123.000], ["M9", 74.200, 127.000], ["M9", 74.200, 131.000], ["M9", 174.200, 19.000], ["M9", 174.200, 23.000], ["M9", 174.200, 27.000], ["M9", 174.200, 31.000], ["M9", 174.200, 69.000], ["M9", 174.200, 73.000], ["M9", 174.200, 77.000], ["M9", 174.200, 81.000], ["M9", 174.200, 119.000], ["M9", 174.200, 123.000], ["M9", 174.200, 127.000], ["M9", 174.200, 131.000], ["M9", 274.200, 19.000], ["M9", 274.200, 23.000], ["M9", 274.200, 27.000], ["M9", 274.200, 31.000], ["M9", 274.200, 69.000], ["M9", 274.200, 73.000], ["M9", 274.200, 77.000], ["M9", 274.200, 81.000], ["M9", 274.200, 119.000], ["M9", 274.200, 123.000], ["M9", 274.200, 127.000], ["M9", 274.200, 131.000], ["M9", 374.200, 19.000], ["M9", 374.200, 23.000], ["M9", 374.200, 27.000], ["M9", 374.200, 31.000], ["M9", 374.200, 69.000], ["M9", 374.200, 73.000], ["M9", 374.200, 77.000], ["M9", 374.200, 81.000], ["M9", 374.200, 119.000], ["M9", 374.200, 123.000], ["M9", 374.200, 127.000], ["M9", 374.200, 131.000], ["M9", 474.200, 19.000], ["M9", 474.200, 23.000], ["M9", 474.200, 27.000], ["M9", 474.200, 31.000], ["M9", 474.200, 69.000], ["M9", 474.200, 73.000], ["M9", 474.200, 77.000], ["M9", 474.200, 81.000], ["M9", 474.200, 119.000], ["M9", 474.200, 123.000], ["M9", 474.200, 127.000], ["M9", 474.200, 131.000], ["M9", 574.200, 19.000], ["M9", 574.200, 23.000], ["M9", 574.200, 27.000], ["M9", 574.200, 31.000], ["M9", 574.200, 69.000], ["M9", 574.200, 73.000], ["M9", 574.200, 77.000], ["M9", 574.200, 81.000], ["M9", 574.200, 119.000], ["M9", 574.200, 123.000], ["M9", 574.200, 127.000], ["M9", 574.200, 131.000], ["M9", 674.200, 19.000], ["M9", 674.200, 23.000], ["M9", 674.200, 27.000], ["M9", 674.200, 31.000], ["M9", 674.200, 69.000], ["M9", 674.200, 73.000], ["M9", 674.200, 77.000], ["M9", 674.200, 81.000], ["M9", 674.200, 119.000], ["M9", 674.200, 123.000], ["M9", 674.200, 127.000], ["M9", 674.200, 131.000]]
sources.VSS = [["M9", 24.200, 19.000], ["M9", 24.200, 23.000], ["M9", 24.200, 27.000], ["M9", 24.200, 31.000], ["M9", 24.200, 69.000], ["M9", 24.200, 73.000], ["M9", 24.200, 77.000], ["M9", 24.200, 81.000], ["M9", 24.200, 119.000], ["M9", 24.200, 123.000], ["M9", 24.200, 127.000], ["M9", 24.200, 131.000], ["M9", 124.200, 19.000], ["M9", 124.200, 23.000], ["M9", 124.200, 27.000], ["M9", 124.200, 31.000], ["M9", 124.200, 69.000], ["M9", 124.200, 73.000], ["M9", 124.200, 77.000], ["M9", 124.200, 81.000], ["M9", 124.200, 119.000], ["M9", 124.200, 123.000], ["M9", 124.200, 127.000], ["M9", 124.200, 131.000], ["M9", 224.200, 19.000], ["M9", 224.200, 23.000], ["M9", 224.200, 27.000], ["M9", 224.200, 31.000], ["M9", 224.200, 69.000], ["M9", 224.200, 73.000], ["M9", 224.200, 77.000], ["M9", 224.200, 81.000], ["M9", 224.200, 119.000], ["M9", 224.200, 123.000], ["M9", 224.200, 127.000], ["M9", 224.200, 131.000], ["M9", 324.200, 19.000], ["M9", 324.200, 23.000], ["M9", 324.200, 27.000], ["M9", 324.200, 31.000], ["M9", 324.200, 69.000], ["M9", 324.200, 73.000], ["M9", 324.200, 77.000], ["M9", 324.200, 81.000], ["M9", 324.200, 119.000], ["M9", 324.200, 123.000], ["M9", 324.200, 127.000], ["M9", 324.200, 131.000], ["M9", 424.200, 19.000], ["M9", 424.200, 23.000], ["M9", 424.200, 27.000], ["M9", 424.200, 31.000], ["M9", 424.200, 69.000], ["M9", 424.200, 73.000], ["M9", 424.200, 77.000], ["M9", 424.200, 81.000], ["M9", 424.200, 119.000], ["M9", 424.200, 123.000], ["M9", 424.200, 127.000], ["M9", 424.200, 131.000], ["M9", 524.200, 19.000], ["M9", 524.200, 23.000], ["M9", 524.200, 27.000], ["M9", 524.200, 31.000], ["M9", 524.200, 69.000], ["M9", 524.200, 73.000], ["M9", 524.200, 77.000], ["M9", 524.200, 81.000], ["M9", 524.200, 119.000], ["M9", 524.200, 123.000], ["M9", 524.200, 127.000], ["M9", 524.200, 131.000], ["M9", 624.200, 19.000], ["M9", 624.200, 23.000], ["M9", 624.200, 27.000], ["M9", 624.200, 31.000], ["M9", 624.200, 69.000], ["M9", 624.200, 73.000], ["M9", 624.200, 77.000], ["M9", 624.200, 81.000], ["M9", 624.200, 119.000], ["M9", 624.200, 123.000], ["M9", 624.200, 127.000], ["M9", 624.200, 131.000], ["M9", 724.200, 19.000], ["M9", 724.200, 23.000], ["M9", 724.200, 27.000], ["M9", 724.200, 31.000], ["M9", 724.200, 69.000], ["M9", 724.200, 73.000], ["M9", 724.200, 77.000], ["M9", 724.200, 81.000], ["M9", 724.200, 119.000], ["M9", 724.200, 123.000], ["M9", 724.200, 127.000], ["M9", 724.200, 131.000]]
