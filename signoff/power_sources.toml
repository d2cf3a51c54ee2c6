# written by scripts/layout/power_sources.tcl
# feed points where the chip's M8 straps cross the slice's M7 straps

[power]
sources.VDD = [
  ["M7", 3.752, 5.4],
  ["M7", 3.752, 27.0],
  ["M7", 3.752, 48.6],
  ["M7", 3.752, 70.2],
  ["M7", 3.752, 91.8],
  ["M7", 3.752, 113.4],
  ["M7", 3.752, 135.0],
  ["M7", 14.552, 5.4],
  ["M7", 14.552, 27.0],
  ["M7", 14.552, 48.6],
  ["M7", 14.552, 70.2],
  ["M7", 14.552, 91.8],
  ["M7", 14.552, 113.4],
  ["M7", 14.552, 135.0],
  ["M7", 25.352, 5.4],
  ["M7", 25.352, 27.0],
  ["M7", 25.352, 48.6],
  ["M7", 25.352, 70.2],
  ["M7", 25.352, 91.8],
  ["M7", 25.352, 113.4],
  ["M7", 25.352, 135.0],
  ["M7", 36.152, 5.4],
  ["M7", 36.152, 27.0],
  ["M7", 36.152, 48.6],
  ["M7", 36.152, 70.2],
  ["M7", 36.152, 91.8],
  ["M7", 36.152, 113.4],
  ["M7", 36.152, 135.0],
  ["M7", 46.952, 5.4],
  ["M7", 46.952, 27.0],
  ["M7", 46.952, 48.6],
  ["M7", 46.952, 70.2],
  ["M7", 46.952, 91.8],
  ["M7", 46.952, 113.4],
  ["M7", 46.952, 135.0],
  ["M7", 57.752, 5.4],
  ["M7", 57.752, 27.0],
  ["M7", 57.752, 48.6],
  ["M7", 57.752, 70.2],
  ["M7", 57.752, 91.8],
  ["M7", 57.752, 113.4],
  ["M7", 57.752, 135.0],
  ["M7", 68.552, 5.4],
  ["M7", 68.552, 27.0],
  ["M7", 68.552, 48.6],
  ["M7", 68.552, 70.2],
  ["M7", 68.552, 91.8],
  ["M7", 68.552, 113.4],
  ["M7", 68.552, 135.0],
  ["M7", 79.352, 5.4],
  ["M7", 79.352, 27.0],
  ["M7", 79.352, 48.6],
  ["M7", 79.352, 70.2],
  ["M7", 79.352, 91.8],
  ["M7", 79.352, 113.4],
  ["M7", 79.352, 135.0],
  ["M7", 90.152, 5.4],
  ["M7", 90.152, 27.0],
  ["M7", 90.152, 48.6],
  ["M7", 90.152, 70.2],
  ["M7", 90.152, 91.8],
  ["M7", 90.152, 113.4],
  ["M7", 90.152, 135.0],
  ["M7", 100.952, 5.4],
  ["M7", 100.952, 27.0],
  ["M7", 100.952, 48.6],
  ["M7", 100.952, 70.2],
  ["M7", 100.952, 91.8],
  ["M7", 100.952, 113.4],
  ["M7", 100.952, 135.0],
  ["M7", 111.752, 5.4],
  ["M7", 111.752, 27.0],
  ["M7", 111.752, 48.6],
  ["M7", 111.752, 70.2],
  ["M7", 111.752, 91.8],
  ["M7", 111.752, 113.4],
  ["M7", 111.752, 135.0],
  ["M7", 122.552, 5.4],
  ["M7", 122.552, 27.0],
  ["M7", 122.552, 48.6],
  ["M7", 122.552, 70.2],
  ["M7", 122.552, 91.8],
  ["M7", 122.552, 113.4],
  ["M7", 122.552, 135.0],
  ["M7", 133.352, 5.4],
  ["M7", 133.352, 27.0],
  ["M7", 133.352, 48.6],
  ["M7", 133.352, 70.2],
  ["M7", 133.352, 91.8],
  ["M7", 133.352, 113.4],
  ["M7", 133.352, 135.0],
  ["M7", 144.152, 5.4],
  ["M7", 144.152, 27.0],
  ["M7", 144.152, 48.6],
  ["M7", 144.152, 70.2],
  ["M7", 144.152, 91.8],
  ["M7", 144.152, 113.4],
  ["M7", 144.152, 135.0],
  ["M7", 154.952, 5.4],
  ["M7", 154.952, 27.0],
  ["M7", 154.952, 48.6],
  ["M7", 154.952, 70.2],
  ["M7", 154.952, 91.8],
  ["M7", 154.952, 113.4],
  ["M7", 154.952, 135.0],
  ["M7", 165.752, 5.4],
  ["M7", 165.752, 27.0],
  ["M7", 165.752, 48.6],
  ["M7", 165.752, 70.2],
  ["M7", 165.752, 91.8],
  ["M7", 165.752, 113.4],
  ["M7", 165.752, 135.0],
  ["M7", 176.552, 5.4],
  ["M7", 176.552, 27.0],
  ["M7", 176.552, 48.6],
  ["M7", 176.552, 70.2],
  ["M7", 176.552, 91.8],
  ["M7", 176.552, 113.4],
  ["M7", 176.552, 135.0],
  ["M7", 187.352, 5.4],
  ["M7", 187.352, 27.0],
  ["M7", 187.352, 48.6],
  ["M7", 187.352, 70.2],
  ["M7", 187.352, 91.8],
  ["M7", 187.352, 113.4],
  ["M7", 187.352, 135.0],
  ["M7", 198.152, 5.4],
  ["M7", 198.152, 27.0],
  ["M7", 198.152, 48.6],
  ["M7", 198.152, 70.2],
  ["M7", 198.152, 91.8],
  ["M7", 198.152, 113.4],
  ["M7", 198.152, 135.0],
  ["M7", 208.952, 5.4],
  ["M7", 208.952, 27.0],
  ["M7", 208.952, 48.6],
  ["M7", 208.952, 70.2],
  ["M7", 208.952, 91.8],
  ["M7", 208.952, 113.4],
  ["M7", 208.952, 135.0],
  ["M7", 219.752, 5.4],
  ["M7", 219.752, 27.0],
  ["M7", 219.752, 48.6],
  ["M7", 219.752, 70.2],
  ["M7", 219.752, 91.8],
  ["M7", 219.752, 113.4],
  ["M7", 219.752, 135.0],
  ["M7", 230.552, 5.4],
  ["M7", 230.552, 27.0],
  ["M7", 230.552, 48.6],
  ["M7", 230.552, 70.2],
  ["M7", 230.552, 91.8],
  ["M7", 230.552, 113.4],
  ["M7", 230.552, 135.0],
  ["M7", 241.352, 5.4],
  ["M7", 241.352, 27.0],
  ["M7", 241.352, 48.6],
  ["M7", 241.352, 70.2],
  ["M7", 241.352, 91.8],
  ["M7", 241.352, 113.4],
  ["M7", 241.352, 135.0],
  ["M7", 252.152, 5.4],
  ["M7", 252.152, 27.0],
  ["M7", 252.152, 48.6],
  ["M7", 252.152, 70.2],
  ["M7", 252.152, 91.8],
  ["M7", 252.152, 113.4],
  ["M7", 252.152, 135.0],
  ["M7", 262.952, 5.4],
  ["M7", 262.952, 27.0],
  ["M7", 262.952, 48.6],
  ["M7", 262.952, 70.2],
  ["M7", 262.952, 91.8],
  ["M7", 262.952, 113.4],
  ["M7", 262.952, 135.0],
  ["M7", 273.752, 5.4],
  ["M7", 273.752, 27.0],
  ["M7", 273.752, 48.6],
  ["M7", 273.752, 70.2],
  ["M7", 273.752, 91.8],
  ["M7", 273.752, 113.4],
  ["M7", 273.752, 135.0],
  ["M7", 284.552, 5.4],
  ["M7", 284.552, 27.0],
  ["M7", 284.552, 48.6],
  ["M7", 284.552, 70.2],
  ["M7", 284.552, 91.8],
  ["M7", 284.552, 113.4],
  ["M7", 284.552, 135.0],
  ["M7", 295.352, 5.4],
  ["M7", 295.352, 27.0],
  ["M7", 295.352, 48.6],
  ["M7", 295.352, 70.2],
  ["M7", 295.352, 91.8],
  ["M7", 295.352, 113.4],
  ["M7", 295.352, 135.0]
]
sources.VSS = [
  ["M7", 3.08, 16.2],
  ["M7", 3.08, 37.8],
  ["M7", 3.08, 59.4],
  ["M7", 3.08, 81.0],
  ["M7", 3.08, 102.6],
  ["M7", 3.08, 124.2],
  ["M7", 3.08, 145.8],
  ["M7", 13.88, 16.2],
  ["M7", 13.88, 37.8],
  ["M7", 13.88, 59.4],
  ["M7", 13.88, 81.0],
  ["M7", 13.88, 102.6],
  ["M7", 13.88, 124.2],
  ["M7", 13.88, 145.8],
  ["M7", 24.68, 16.2],
  ["M7", 24.68, 37.8],
  ["M7", 24.68, 59.4],
  ["M7", 24.68, 81.0],
  ["M7", 24.68, 102.6],
  ["M7", 24.68, 124.2],
  ["M7", 24.68, 145.8],
  ["M7", 35.48, 16.2],
  ["M7", 35.48, 37.8],
  ["M7", 35.48, 59.4],
  ["M7", 35.48, 81.0],
  ["M7", 35.48, 102.6],
  ["M7", 35.48, 124.2],
  ["M7", 35.48, 145.8],
  ["M7", 46.28, 16.2],
  ["M7", 46.28, 37.8],
  ["M7", 46.28, 59.4],
  ["M7", 46.28, 81.0],
  ["M7", 46.28, 102.6],
  ["M7", 46.28, 124.2],
  ["M7", 46.28, 145.8],
  ["M7", 57.08, 16.2],
  ["M7", 57.08, 37.8],
  ["M7", 57.08, 59.4],
  ["M7", 57.08, 81.0],
  ["M7", 57.08, 102.6],
  ["M7", 57.08, 124.2],
  ["M7", 57.08, 145.8],
  ["M7", 67.88, 16.2],
  ["M7", 67.88, 37.8],
  ["M7", 67.88, 59.4],
  ["M7", 67.88, 81.0],
  ["M7", 67.88, 102.6],
  ["M7", 67.88, 124.2],
  ["M7", 67.88, 145.8],
  ["M7", 78.68, 16.2],
  ["M7", 78.68, 37.8],
  ["M7", 78.68, 59.4],
  ["M7", 78.68, 81.0],
  ["M7", 78.68, 102.6],
  ["M7", 78.68, 124.2],
  ["M7", 78.68, 145.8],
  ["M7", 89.48, 16.2],
  ["M7", 89.48, 37.8],
  ["M7", 89.48, 59.4],
  ["M7", 89.48, 81.0],
  ["M7", 89.48, 102.6],
  ["M7", 89.48, 124.2],
  ["M7", 89.48, 145.8],
  ["M7", 100.28, 16.2],
  ["M7", 100.28, 37.8],
  ["M7", 100.28, 59.4],
  ["M7", 100.28, 81.0],
  ["M7", 100.28, 102.6],
  ["M7", 100.28, 124.2],
  ["M7", 100.28, 145.8],
  ["M7", 111.08, 16.2],
  ["M7", 111.08, 37.8],
  ["M7", 111.08, 59.4],
  ["M7", 111.08, 81.0],
  ["M7", 111.08, 102.6],
  ["M7", 111.08, 124.2],
  ["M7", 111.08, 145.8],
  ["M7", 121.88, 16.2],
  ["M7", 121.88, 37.8],
  ["M7", 121.88, 59.4],
  ["M7", 121.88, 81.0],
  ["M7", 121.88, 102.6],
  ["M7", 121.88, 124.2],
  ["M7", 121.88, 145.8],
  ["M7", 132.68, 16.2],
  ["M7", 132.68, 37.8],
  ["M7", 132.68, 59.4],
  ["M7", 132.68, 81.0],
  ["M7", 132.68, 102.6],
  ["M7", 132.68, 124.2],
  ["M7", 132.68, 145.8],
  ["M7", 143.48, 16.2],
  ["M7", 143.48, 37.8],
  ["M7", 143.48, 59.4],
  ["M7", 143.48, 81.0],
  ["M7", 143.48, 102.6],
  ["M7", 143.48, 124.2],
  ["M7", 143.48, 145.8],
  ["M7", 154.28, 16.2],
  ["M7", 154.28, 37.8],
  ["M7", 154.28, 59.4],
  ["M7", 154.28, 81.0],
  ["M7", 154.28, 102.6],
  ["M7", 154.28, 124.2],
  ["M7", 154.28, 145.8],
  ["M7", 165.08, 16.2],
  ["M7", 165.08, 37.8],
  ["M7", 165.08, 59.4],
  ["M7", 165.08, 81.0],
  ["M7", 165.08, 102.6],
  ["M7", 165.08, 124.2],
  ["M7", 165.08, 145.8],
  ["M7", 175.88, 16.2],
  ["M7", 175.88, 37.8],
  ["M7", 175.88, 59.4],
  ["M7", 175.88, 81.0],
  ["M7", 175.88, 102.6],
  ["M7", 175.88, 124.2],
  ["M7", 175.88, 145.8],
  ["M7", 186.68, 16.2],
  ["M7", 186.68, 37.8],
  ["M7", 186.68, 59.4],
  ["M7", 186.68, 81.0],
  ["M7", 186.68, 102.6],
  ["M7", 186.68, 124.2],
  ["M7", 186.68, 145.8],
  ["M7", 197.48, 16.2],
  ["M7", 197.48, 37.8],
  ["M7", 197.48, 59.4],
  ["M7", 197.48, 81.0],
  ["M7", 197.48, 102.6],
  ["M7", 197.48, 124.2],
  ["M7", 197.48, 145.8],
  ["M7", 208.28, 16.2],
  ["M7", 208.28, 37.8],
  ["M7", 208.28, 59.4],
  ["M7", 208.28, 81.0],
  ["M7", 208.28, 102.6],
  ["M7", 208.28, 124.2],
  ["M7", 208.28, 145.8],
  ["M7", 219.08, 16.2],
  ["M7", 219.08, 37.8],
  ["M7", 219.08, 59.4],
  ["M7", 219.08, 81.0],
  ["M7", 219.08, 102.6],
  ["M7", 219.08, 124.2],
  ["M7", 219.08, 145.8],
  ["M7", 229.88, 16.2],
  ["M7", 229.88, 37.8],
  ["M7", 229.88, 59.4],
  ["M7", 229.88, 81.0],
  ["M7", 229.88, 102.6],
  ["M7", 229.88, 124.2],
  ["M7", 229.88, 145.8],
  ["M7", 240.68, 16.2],
  ["M7", 240.68, 37.8],
  ["M7", 240.68, 59.4],
  ["M7", 240.68, 81.0],
  ["M7", 240.68, 102.6],
  ["M7", 240.68, 124.2],
  ["M7", 240.68, 145.8],
  ["M7", 251.48, 16.2],
  ["M7", 251.48, 37.8],
  ["M7", 251.48, 59.4],
  ["M7", 251.48, 81.0],
  ["M7", 251.48, 102.6],
  ["M7", 251.48, 124.2],
  ["M7", 251.48, 145.8],
  ["M7", 262.28, 16.2],
  ["M7", 262.28, 37.8],
  ["M7", 262.28, 59.4],
  ["M7", 262.28, 81.0],
  ["M7", 262.28, 102.6],
  ["M7", 262.28, 124.2],
  ["M7", 262.28, 145.8],
  ["M7", 273.08, 16.2],
  ["M7", 273.08, 37.8],
  ["M7", 273.08, 59.4],
  ["M7", 273.08, 81.0],
  ["M7", 273.08, 102.6],
  ["M7", 273.08, 124.2],
  ["M7", 273.08, 145.8],
  ["M7", 283.88, 16.2],
  ["M7", 283.88, 37.8],
  ["M7", 283.88, 59.4],
  ["M7", 283.88, 81.0],
  ["M7", 283.88, 102.6],
  ["M7", 283.88, 124.2],
  ["M7", 283.88, 145.8],
  ["M7", 294.68, 16.2],
  ["M7", 294.68, 37.8],
  ["M7", 294.68, 59.4],
  ["M7", 294.68, 81.0],
  ["M7", 294.68, 102.6],
  ["M7", 294.68, 124.2],
  ["M7", 294.68, 145.8]
]
