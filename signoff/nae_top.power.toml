# Written by flow/bumps.tcl from the top's floorplan: each bump feeds 12 um of its M9 strap.
[power]
sources.VDD = [["M9", 47.424, 25.060], ["M9", 47.424, 26.060], ["M9", 47.424, 27.060], ["M9", 47.424, 28.060], ["M9", 47.424, 29.060], ["M9", 47.424, 30.060], ["M9", 47.424, 31.060], ["M9", 47.424, 32.060], ["M9", 47.424, 33.060], ["M9", 47.424, 34.060], ["M9", 47.424, 35.060], ["M9", 47.424, 36.060], ["M9", 47.424, 37.060], ["M9", 47.424, 125.060], ["M9", 47.424, 126.060], ["M9", 47.424, 127.060], ["M9", 47.424, 128.060], ["M9", 47.424, 129.060], ["M9", 47.424, 130.060], ["M9", 47.424, 131.060], ["M9", 47.424, 132.060], ["M9", 47.424, 133.060], ["M9", 47.424, 134.060], ["M9", 47.424, 135.060], ["M9", 47.424, 136.060], ["M9", 47.424, 137.060], ["M9", 47.424, 225.060], ["M9", 47.424, 226.060], ["M9", 47.424, 227.060], ["M9", 47.424, 228.060], ["M9", 47.424, 229.060], ["M9", 47.424, 230.060], ["M9", 47.424, 231.060], ["M9", 47.424, 232.060], ["M9", 47.424, 233.060], ["M9", 47.424, 234.060], ["M9", 47.424, 235.060], ["M9", 47.424, 236.060], ["M9", 47.424, 237.060], ["M9", 97.424, 75.060], ["M9", 97.424, 76.060], ["M9", 97.424, 77.060], ["M9", 97.424, 78.060], ["M9", 97.424, 79.060], ["M9", 97.424, 80.060], ["M9", 97.424, 81.060], ["M9", 97.424, 82.060], ["M9", 97.424, 83.060], ["M9", 97.424, 84.060], ["M9", 97.424, 85.060], ["M9", 97.424, 86.060], ["M9", 97.424, 87.060], ["M9", 97.424, 175.060], ["M9", 97.424, 176.060], ["M9", 97.424, 177.060], ["M9", 97.424, 178.060], ["M9", 97.424, 179.060], ["M9", 97.424, 180.060], ["M9", 97.424, 181.060], ["M9", 97.424, 182.060], ["M9", 97.424, 183.060], ["M9", 97.424, 184.060], ["M9", 97.424, 185.060], ["M9", 97.424, 186.060], ["M9", 97.424, 187.060], ["M9", 97.424, 275.060], ["M9", 97.424, 276.060], ["M9", 97.424, 277.060], ["M9", 97.424, 278.060], ["M9", 97.424, 279.060], ["M9", 97.424, 280.060], ["M9", 97.424, 281.060], ["M9", 97.424, 282.060], ["M9", 97.424, 283.060], ["M9", 97.424, 284.060], ["M9", 97.424, 285.060], ["M9", 97.424, 286.060], ["M9", 97.424, 287.060], ["M9", 147.424, 25.060], ["M9", 147.424, 26.060], ["M9", 147.424, 27.060], ["M9", 147.424, 28.060], ["M9", 147.424, 29.060], ["M9", 147.424, 30.060], ["M9", 147.424, 31.060], ["M9", 147.424, 32.060], ["M9", 147.424, 33.060], ["M9", 147.424, 34.060], ["M9", 147.424, 35.060], ["M9", 147.424, 36.060], ["M9", 147.424, 37.060], ["M9", 147.424, 125.060], ["M9", 147.424, 126.060], ["M9", 147.424, 127.060], ["M9", 147.424, 128.060], ["M9", 147.424, 129.060], ["M9", 147.424, 130.060], ["M9", 147.424, 131.060], ["M9", 147.424, 132.060], ["M9", 147.424, 133.060], ["M9", 147.424, 134.060], ["M9", 147.424, 135.060], ["M9", 147.424, 136.060], ["M9", 147.424, 137.060], ["M9", 147.424, 225.060], ["M9", 147.424, 226.060], ["M9", 147.424, 227.060], ["M9", 147.424, 228.060], ["M9", 147.424, 229.060], ["M9", 147.424, 230.060], ["M9", 147.424, 231.060], ["M9", 147.424, 232.060], ["M9", 147.424, 233.060], ["M9", 147.424, 234.060], ["M9", 147.424, 235.060], ["M9", 147.424, 236.060], ["M9", 147.424, 237.060], ["M9", 197.424, 75.060], ["M9", 197.424, 76.060], ["M9", 197.424, 77.060], ["M9", 197.424, 78.060], ["M9", 197.424, 79.060], ["M9", 197.424, 80.060], ["M9", 197.424, 81.060], ["M9", 197.424, 82.060], ["M9", 197.424, 83.060], ["M9", 197.424, 84.060], ["M9", 197.424, 85.060], ["M9", 197.424, 86.060], ["M9", 197.424, 87.060], ["M9", 197.424, 175.060], ["M9", 197.424, 176.060], ["M9", 197.424, 177.060], ["M9", 197.424, 178.060], ["M9", 197.424, 179.060], ["M9", 197.424, 180.060], ["M9", 197.424, 181.060], ["M9", 197.424, 182.060], ["M9", 197.424, 183.060], ["M9", 197.424, 184.060], ["M9", 197.424, 185.060], ["M9", 197.424, 186.060], ["M9", 197.424, 187.060], ["M9", 197.424, 275.060], ["M9", 197.424, 276.060], ["M9", 197.424, 277.060], ["M9", 197.424, 278.060], ["M9", 197.424, 279.060], ["M9", 197.424, 280.060], ["M9", 197.424, 281.060], ["M9", 197.424, 282.060], ["M9", 197.424, 283.060], ["M9", 197.424, 284.060], ["M9", 197.424, 285.060], ["M9", 197.424, 286.060], ["M9", 197.424, 287.060], ["M9", 247.424, 25.060], ["M9", 247.424, 26.060], ["M9", 247.424, 27.060], ["M9", 247.424, 28.060], ["M9", 247.424, 29.060], ["M9", 247.424, 30.060], ["M9", 247.424, 31.060], ["M9", 247.424, 32.060], ["M9", 247.424, 33.060], ["M9", 247.424, 34.060], ["M9", 247.424, 35.060], ["M9", 247.424, 36.060], ["M9", 247.424, 37.060], ["M9", 247.424, 125.060], ["M9", 247.424, 126.060], ["M9", 247.424, 127.060], ["M9", 247.424, 128.060], ["M9", 247.424, 129.060], ["M9", 247.424, 130.060], ["M9", 247.424, 131.060], ["M9", 247.424, 132.060], ["M9", 247.424, 133.060], ["M9", 247.424, 134.060], ["M9", 247.424, 135.060], ["M9", 247.424, 136.060], ["M9", 247.424, 137.060], ["M9", 247.424, 225.060], ["M9", 247.424, 226.060], ["M9", 247.424, 227.060], ["M9", 247.424, 228.060], ["M9", 247.424, 229.060], ["M9", 247.424, 230.060], ["M9", 247.424, 231.060], ["M9", 247.424, 232.060], ["M9", 247.424, 233.060], ["M9", 247.424, 234.060], ["M9", 247.424, 235.060], ["M9", 247.424, 236.060], ["M9", 247.424, 237.060], ["M9", 297.424, 75.060], ["M9", 297.424, 76.060], ["M9", 297.424, 77.060], ["M9", 297.424, 78.060], ["M9", 297.424, 79.060], ["M9", 297.424, 80.060], ["M9", 297.424, 81.060], ["M9", 297.424, 82.060], ["M9", 297.424, 83.060], ["M9", 297.424, 84.060], ["M9", 297.424, 85.060], ["M9", 297.424, 86.060], ["M9", 297.424, 87.060], ["M9", 297.424, 175.060], ["M9", 297.424, 176.060], ["M9", 297.424, 177.060], ["M9", 297.424, 178.060], ["M9", 297.424, 179.060], ["M9", 297.424, 180.060], ["M9", 297.424, 181.060], ["M9", 297.424, 182.060], ["M9", 297.424, 183.060], ["M9", 297.424, 184.060], ["M9", 297.424, 185.060], ["M9", 297.424, 186.060], ["M9", 297.424, 187.060], ["M9", 297.424, 275.060], ["M9", 297.424, 276.060], ["M9", 297.424, 277.060], ["M9", 297.424, 278.060], ["M9", 297.424, 279.060], ["M9", 297.424, 280.060], ["M9", 297.424, 281.060], ["M9", 297.424, 282.060], ["M9", 297.424, 283.060], ["M9", 297.424, 284.060], ["M9", 297.424, 285.060], ["M9", 297.424, 286.060], ["M9", 297.424, 287.060], ["M9", 347.424, 25.060], ["M9", 347.424, 26.060], ["M9", 347.424, 27.060], ["M9", 347.424, 28.060], ["M9", 347.424, 29.060], ["M9", 347.424, 30.060], ["M9", 347.424, 31.060], ["M9", 347.424, 32.060], ["M9", 347.424, 33.060], ["M9", 347.424, 34.060], ["M9", 347.424, 35.060], ["M9", 347.424, 36.060], ["M9", 347.424, 37.060], ["M9", 347.424, 125.060], ["M9", 347.424, 126.060], ["M9", 347.424, 127.060], ["M9", 347.424, 128.060], ["M9", 347.424, 129.060], ["M9", 347.424, 130.060], ["M9", 347.424, 131.060], ["M9", 347.424, 132.060], ["M9", 347.424, 133.060], ["M9", 347.424, 134.060], ["M9", 347.424, 135.060], ["M9", 347.424, 136.060], ["M9", 347.424, 137.060], ["M9", 347.424, 225.060], ["M9", 347.424, 226.060], ["M9", 347.424, 227.060], ["M9", 347.424, 228.060], ["M9", 347.424, 229.060], ["M9", 347.424, 230.060], ["M9", 347.424, 231.060], ["M9", 347.424, 232.060], ["M9", 347.424, 233.060], ["M9", 347.424, 234.060], ["M9", 347.424, 235.060], ["M9", 347.424, 236.060], ["M9", 347.424, 237.060], ["M9", 397.424, 75.060], ["M9", 397.424, 76.060], ["M9", 397.424, 77.060], ["M9", 397.424, 78.060], ["M9", 397.424, 79.060], ["M9", 397.424, 80.060], ["M9", 397.424, 81.060], ["M9", 397.424, 82.060], ["M9", 397.424, 83.060], ["M9", 397.424, 84.060], ["M9", 397.424, 85.060], ["M9", 397.424, 86.060], ["M9", 397.424, 87.060], ["M9", 397.424, 175.060], ["M9", 397.424, 176.060], ["M9", 397.424, 177.060], ["M9", 397.424, 178.060], ["M9", 397.424, 179.060], ["M9", 397.424, 180.060], ["M9", 397.424, 181.060], ["M9", 397.424, 182.060], ["M9", 397.424, 183.060], ["M9", 397.424, 184.060], ["M9", 397.424, 185.060], ["M9", 397.424, 186.060], ["M9", 397.424, 187.060], ["M9", 397.424, 275.060], ["M9", 397.424, 276.060], ["M9", 397.424, 277.060], ["M9", 397.424, 278.060], ["M9", 397.424, 279.060], ["M9", 397.424, 280.060], ["M9", 397.424, 281.060], ["M9", 397.424, 282.060], ["M9", 397.424, 283.060], ["M9", 397.424, 284.060], ["M9", 397.424, 285.060], ["M9", 397.424, 286.060], ["M9", 397.424, 287.060], ["M9", 447.424, 25.060], ["M9", 447.424, 26.060], ["M9", 447.424, 27.060], ["M9", 447.424, 28.060], ["M9", 447.424, 29.060], ["M9", 447.424, 30.060], ["M9", 447.424, 31.060], ["M9", 447.424, 32.060], ["M9", 447.424, 33.060], ["M9", 447.424, 34.060], ["M9", 447.424, 35.060], ["M9", 447.424, 36.060], ["M9", 447.424, 37.060], ["M9", 447.424, 125.060], ["M9", 447.424, 126.060], ["M9", 447.424, 127.060], ["M9", 447.424, 128.060], ["M9", 447.424, 129.060], ["M9", 447.424, 130.060], ["M9", 447.424, 131.060], ["M9", 447.424, 132.060], ["M9", 447.424, 133.060], ["M9", 447.424, 134.060], ["M9", 447.424, 135.060], ["M9", 447.424, 136.060], ["M9", 447.424, 137.060], ["M9", 447.424, 225.060], ["M9", 447.424, 226.060], ["M9", 447.424, 227.060], ["M9", 447.424, 228.060], ["M9", 447.424, 229.060], ["M9", 447.424, 230.060], ["M9", 447.424, 231.060], ["M9", 447.424, 232.060], ["M9", 447.424, 233.060], ["M9", 447.424, 234.060], ["M9", 447.424, 235.060], ["M9", 447.424, 236.060], ["M9", 447.424, 237.060], ["M9", 497.424, 75.060], ["M9", 497.424, 76.060], ["M9", 497.424, 77.060], ["M9", 497.424, 78.060], ["M9", 497.424, 79.060], ["M9", 497.424, 80.060], ["M9", 497.424, 81.060], ["M9", 497.424, 82.060], ["M9", 497.424, 83.060], ["M9", 497.424, 84.060], ["M9", 497.424, 85.060], ["M9", 497.424, 86.060], ["M9", 497.424, 87.060], ["M9", 497.424, 175.060], ["M9", 497.424, 176.060], ["M9", 497.424, 177.060], ["M9", 497.424, 178.060], ["M9", 497.424, 179.060], ["M9", 497.424, 180.060], ["M9", 497.424, 181.060], ["M9", 497.424, 182.060], ["M9", 497.424, 183.060], ["M9", 497.424, 184.060], ["M9", 497.424, 185.060], ["M9", 497.424, 186.060], ["M9", 497.424, 187.060], ["M9", 497.424, 275.060], ["M9", 497.424, 276.060], ["M9", 497.424, 277.060], ["M9", 497.424, 278.060], ["M9", 497.424, 279.060], ["M9", 497.424, 280.060], ["M9", 497.424, 281.060], ["M9", 497.424, 282.060], ["M9", 497.424, 283.060], ["M9", 497.424, 284.060], ["M9", 497.424, 285.060], ["M9", 497.424, 286.060], ["M9", 497.424, 287.060], ["M9", 547.424, 25.060], ["M9", 547.424, 26.060], ["M9", 547.424, 27.060], ["M9", 547.424, 28.060], ["M9", 547.424, 29.060], ["M9", 547.424, 30.060], ["M9", 547.424, 31.060], ["M9", 547.424, 32.060], ["M9", 547.424, 33.060], ["M9", 547.424, 34.060], ["M9", 547.424, 35.060], ["M9", 547.424, 36.060], ["M9", 547.424, 37.060], ["M9", 547.424, 125.060], ["M9", 547.424, 126.060], ["M9", 547.424, 127.060], ["M9", 547.424, 128.060], ["M9", 547.424, 129.060], ["M9", 547.424, 130.060], ["M9", 547.424, 131.060], ["M9", 547.424, 132.060], ["M9", 547.424, 133.060], ["M9", 547.424, 134.060], ["M9", 547.424, 135.060], ["M9", 547.424, 136.060], ["M9", 547.424, 137.060], ["M9", 547.424, 225.060], ["M9", 547.424, 226.060], ["M9", 547.424, 227.060], ["M9", 547.424, 228.060], ["M9", 547.424, 229.060], ["M9", 547.424, 230.060], ["M9", 547.424, 231.060], ["M9", 547.424, 232.060], ["M9", 547.424, 233.060], ["M9", 547.424, 234.060], ["M9", 547.424, 235.060], ["M9", 547.424, 236.060], ["M9", 547.424, 237.060], ["M9", 597.424, 75.060], ["M9", 597.424, 76.060], ["M9", 597.424, 77.060], ["M9", 597.424, 78.060], ["M9", 597.424, 79.060], ["M9", 597.424, 80.060], ["M9", 597.424, 81.060], ["M9", 597.424, 82.060], ["M9", 597.424, 83.060], ["M9", 597.424, 84.060], ["M9", 597.424, 85.060], ["M9", 597.424, 86.060], ["M9", 597.424, 87.060], ["M9", 597.424, 175.060], ["M9", 597.424, 176.060], ["M9", 597.424, 177.060], ["M9", 597.424, 178.060], ["M9", 597.424, 179.060], ["M9", 597.424, 180.060], ["M9", 597.424, 181.060], ["M9", 597.424, 182.060], ["M9", 597.424, 183.060], ["M9", 597.424, 184.060], ["M9", 597.424, 185.060], ["M9", 597.424, 186.060], ["M9", 597.424, 187.060], ["M9", 597.424, 275.060], ["M9", 597.424, 276.060], ["M9", 597.424, 277.060], ["M9", 597.424, 278.060], ["M9", 597.424, 279.060], ["M9", 597.424, 280.060], ["M9", 597.424, 281.060], ["M9", 597.424, 282.060], ["M9", 597.424, 283.060], ["M9", 597.424, 284.060], ["M9", 597.424, 285.060], ["M9", 597.424, 286.060], ["M9", 597.424, 287.060]]
sources.VSS = [["M9", 44.224, 75.060], ["M9", 44.224, 76.060], ["M9", 44.224, 77.060], ["M9", 44.224, 78.060], ["M9", 44.224, 79.060], ["M9", 44.224, 80.060], ["M9", 44.224, 81.060], ["M9", 44.224, 82.060], ["M9", 44.224, 83.060], ["M9", 44.224, 84.060], ["M9", 44.224, 85.060], ["M9", 44.224, 86.060], ["M9", 44.224, 87.060], ["M9", 44.224, 175.060], ["M9", 44.224, 176.060], ["M9", 44.224, 177.060], ["M9", 44.224, 178.060], ["M9", 44.224, 179.060], ["M9", 44.224, 180.060], ["M9", 44.224, 181.060], ["M9", 44.224, 182.060], ["M9", 44.224, 183.060], ["M9", 44.224, 184.060], ["M9", 44.224, 185.060], ["M9", 44.224, 186.060], ["M9", 44.224, 187.060], ["M9", 44.224, 275.060], ["M9", 44.224, 276.060], ["M9", 44.224, 277.060], ["M9", 44.224, 278.060], ["M9", 44.224, 279.060], ["M9", 44.224, 280.060], ["M9", 44.224, 281.060], ["M9", 44.224, 282.060], ["M9", 44.224, 283.060], ["M9", 44.224, 284.060], ["M9", 44.224, 285.060], ["M9", 44.224, 286.060], ["M9", 94.224, 25.060], ["M9", 94.224, 26.060], ["M9", 94.224, 27.060], ["M9", 94.224, 28.060], ["M9", 94.224, 29.060], ["M9", 94.224, 30.060], ["M9", 94.224, 31.060], ["M9", 94.224, 32.060], ["M9", 94.224, 33.060], ["M9", 94.224, 34.060], ["M9", 94.224, 35.060], ["M9", 94.224, 36.060], ["M9", 94.224, 37.060], ["M9", 94.224, 125.060], ["M9", 94.224, 126.060], ["M9", 94.224, 127.060], ["M9", 94.224, 128.060], ["M9", 94.224, 129.060], ["M9", 94.224, 130.060], ["M9", 94.224, 131.060], ["M9", 94.224, 132.060], ["M9", 94.224, 133.060], ["M9", 94.224, 134.060], ["M9", 94.224, 135.060], ["M9", 94.224, 136.060], ["M9", 94.224, 137.060], ["M9", 94.224, 225.060], ["M9", 94.224, 226.060], ["M9", 94.224, 227.060], ["M9", 94.224, 228.060], ["M9", 94.224, 229.060], ["M9", 94.224, 230.060], ["M9", 94.224, 231.060], ["M9", 94.224, 232.060], ["M9", 94.224, 233.060], ["M9", 94.224, 234.060], ["M9", 94.224, 235.060], ["M9", 94.224, 236.060], ["M9", 94.224, 237.060], ["M9", 144.224, 75.060], ["M9", 144.224, 76.060], ["M9", 144.224, 77.060], ["M9", 144.224, 78.060], ["M9", 144.224, 79.060], ["M9", 144.224, 80.060], ["M9", 144.224, 81.060], ["M9", 144.224, 82.060], ["M9", 144.224, 83.060], ["M9", 144.224, 84.060], ["M9", 144.224, 85.060], ["M9", 144.224, 86.060], ["M9", 144.224, 87.060], ["M9", 144.224, 175.060], ["M9", 144.224, 176.060], ["M9", 144.224, 177.060], ["M9", 144.224, 178.060], ["M9", 144.224, 179.060], ["M9", 144.224, 180.060], ["M9", 144.224, 181.060], ["M9", 144.224, 182.060], ["M9", 144.224, 183.060], ["M9", 144.224, 184.060], ["M9", 144.224, 185.060], ["M9", 144.224, 186.060], ["M9", 144.224, 187.060], ["M9", 144.224, 275.060], ["M9", 144.224, 276.060], ["M9", 144.224, 277.060], ["M9", 144.224, 278.060], ["M9", 144.224, 279.060], ["M9", 144.224, 280.060], ["M9", 144.224, 281.060], ["M9", 144.224, 282.060], ["M9", 144.224, 283.060], ["M9", 144.224, 284.060], ["M9", 144.224, 285.060], ["M9", 144.224, 286.060], ["M9", 194.224, 25.060], ["M9", 194.224, 26.060], ["M9", 194.224, 27.060], ["M9", 194.224, 28.060], ["M9", 194.224, 29.060], ["M9", 194.224, 30.060], ["M9", 194.224, 31.060], ["M9", 194.224, 32.060], ["M9", 194.224, 33.060], ["M9", 194.224, 34.060], ["M9", 194.224, 35.060], ["M9", 194.224, 36.060], ["M9", 194.224, 37.060], ["M9", 194.224, 125.060], ["M9", 194.224, 126.060], ["M9", 194.224, 127.060], ["M9", 194.224, 128.060], ["M9", 194.224, 129.060], ["M9", 194.224, 130.060], ["M9", 194.224, 131.060], ["M9", 194.224, 132.060], ["M9", 194.224, 133.060], ["M9", 194.224, 134.060], ["M9", 194.224, 135.060], ["M9", 194.224, 136.060], ["M9", 194.224, 137.060], ["M9", 194.224, 225.060], ["M9", 194.224, 226.060], ["M9", 194.224, 227.060], ["M9", 194.224, 228.060], ["M9", 194.224, 229.060], ["M9", 194.224, 230.060], ["M9", 194.224, 231.060], ["M9", 194.224, 232.060], ["M9", 194.224, 233.060], ["M9", 194.224, 234.060], ["M9", 194.224, 235.060], ["M9", 194.224, 236.060], ["M9", 194.224, 237.060], ["M9", 244.224, 75.060], ["M9", 244.224, 76.060], ["M9", 244.224, 77.060], ["M9", 244.224, 78.060], ["M9", 244.224, 79.060], ["M9", 244.224, 80.060], ["M9", 244.224, 81.060], ["M9", 244.224, 82.060], ["M9", 244.224, 83.060], ["M9", 244.224, 84.060], ["M9", 244.224, 85.060], ["M9", 244.224, 86.060], ["M9", 244.224, 87.060], ["M9", 244.224, 175.060], ["M9", 244.224, 176.060], ["M9", 244.224, 177.060], ["M9", 244.224, 178.060], ["M9", 244.224, 179.060], ["M9", 244.224, 180.060], ["M9", 244.224, 181.060], ["M9", 244.224, 182.060], ["M9", 244.224, 183.060], ["M9", 244.224, 184.060], ["M9", 244.224, 185.060], ["M9", 244.224, 186.060], ["M9", 244.224, 187.060], ["M9", 244.224, 275.060], ["M9", 244.224, 276.060], ["M9", 244.224, 277.060], ["M9", 244.224, 278.060], ["M9", 244.224, 279.060], ["M9", 244.224, 280.060], ["M9", 244.224, 281.060], ["M9", 244.224, 282.060], ["M9", 244.224, 283.060], ["M9", 244.224, 284.060], ["M9", 244.224, 285.060], ["M9", 244.224, 286.060], ["M9", 294.224, 25.060], ["M9", 294.224, 26.060], ["M9", 294.224, 27.060], ["M9", 294.224, 28.060], ["M9", 294.224, 29.060], ["M9", 294.224, 30.060], ["M9", 294.224, 31.060], ["M9", 294.224, 32.060], ["M9", 294.224, 33.060], ["M9", 294.224, 34.060], ["M9", 294.224, 35.060], ["M9", 294.224, 36.060], ["M9", 294.224, 37.060], ["M9", 294.224, 125.060], ["M9", 294.224, 126.060], ["M9", 294.224, 127.060], ["M9", 294.224, 128.060], ["M9", 294.224, 129.060], ["M9", 294.224, 130.060], ["M9", 294.224, 131.060], ["M9", 294.224, 132.060], ["M9", 294.224, 133.060], ["M9", 294.224, 134.060], ["M9", 294.224, 135.060], ["M9", 294.224, 136.060], ["M9", 294.224, 137.060], ["M9", 294.224, 225.060], ["M9", 294.224, 226.060], ["M9", 294.224, 227.060], ["M9", 294.224, 228.060], ["M9", 294.224, 229.060], ["M9", 294.224, 230.060], ["M9", 294.224, 231.060], ["M9", 294.224, 232.060], ["M9", 294.224, 233.060], ["M9", 294.224, 234.060], ["M9", 294.224, 235.060], ["M9", 294.224, 236.060], ["M9", 294.224, 237.060], ["M9", 344.224, 75.060], ["M9", 344.224, 76.060], ["M9", 344.224, 77.060], ["M9", 344.224, 78.060], ["M9", 344.224, 79.060], ["M9", 344.224, 80.060], ["M9", 344.224, 81.060], ["M9", 344.224, 82.060], ["M9", 344.224, 83.060], ["M9", 344.224, 84.060], ["M9", 344.224, 85.060], ["M9", 344.224, 86.060], ["M9", 344.224, 87.060], ["M9", 344.224, 175.060], ["M9", 344.224, 176.060], ["M9", 344.224, 177.060], ["M9", 344.224, 178.060], ["M9", 344.224, 179.060], ["M9", 344.224, 180.060], ["M9", 344.224, 181.060], ["M9", 344.224, 182.060], ["M9", 344.224, 183.060], ["M9", 344.224, 184.060], ["M9", 344.224, 185.060], ["M9", 344.224, 186.060], ["M9", 344.224, 187.060], ["M9", 344.224, 275.060], ["M9", 344.224, 276.060], ["M9", 344.224, 277.060], ["M9", 344.224, 278.060], ["M9", 344.224, 279.060], ["M9", 344.224, 280.060], ["M9", 344.224, 281.060], ["M9", 344.224, 282.060], ["M9", 344.224, 283.060], ["M9", 344.224, 284.060], ["M9", 344.224, 285.060], ["M9", 344.224, 286.060], ["M9", 394.224, 25.060], ["M9", 394.224, 26.060], ["M9", 394.224, 27.060], ["M9", 394.224, 28.060], ["M9", 394.224, 29.060], ["M9", 394.224, 30.060], ["M9", 394.224, 31.060], ["M9", 394.224, 32.060], ["M9", 394.224, 33.060], ["M9", 394.224, 34.060], ["M9", 394.224, 35.060], ["M9", 394.224, 36.060], ["M9", 394.224, 37.060], ["M9", 394.224, 125.060], ["M9", 394.224, 126.060], ["M9", 394.224, 127.060], ["M9", 394.224, 128.060], ["M9", 394.224, 129.060], ["M9", 394.224, 130.060], ["M9", 394.224, 131.060], ["M9", 394.224, 132.060], ["M9", 394.224, 133.060], ["M9", 394.224, 134.060], ["M9", 394.224, 135.060], ["M9", 394.224, 136.060], ["M9", 394.224, 137.060], ["M9", 394.224, 225.060], ["M9", 394.224, 226.060], ["M9", 394.224, 227.060], ["M9", 394.224, 228.060], ["M9", 394.224, 229.060], ["M9", 394.224, 230.060], ["M9", 394.224, 231.060], ["M9", 394.224, 232.060], ["M9", 394.224, 233.060], ["M9", 394.224, 234.060], ["M9", 394.224, 235.060], ["M9", 394.224, 236.060], ["M9", 394.224, 237.060], ["M9", 444.224, 75.060], ["M9", 444.224, 76.060], ["M9", 444.224, 77.060], ["M9", 444.224, 78.060], ["M9", 444.224, 79.060], ["M9", 444.224, 80.060], ["M9", 444.224, 81.060], ["M9", 444.224, 82.060], ["M9", 444.224, 83.060], ["M9", 444.224, 84.060], ["M9", 444.224, 85.060], ["M9", 444.224, 86.060], ["M9", 444.224, 87.060], ["M9", 444.224, 175.060], ["M9", 444.224, 176.060], ["M9", 444.224, 177.060], ["M9", 444.224, 178.060], ["M9", 444.224, 179.060], ["M9", 444.224, 180.060], ["M9", 444.224, 181.060], ["M9", 444.224, 182.060], ["M9", 444.224, 183.060], ["M9", 444.224, 184.060], ["M9", 444.224, 185.060], ["M9", 444.224, 186.060], ["M9", 444.224, 187.060], ["M9", 444.224, 275.060], ["M9", 444.224, 276.060], ["M9", 444.224, 277.060], ["M9", 444.224, 278.060], ["M9", 444.224, 279.060], ["M9", 444.224, 280.060], ["M9", 444.224, 281.060], ["M9", 444.224, 282.060], ["M9", 444.224, 283.060], ["M9", 444.224, 284.060], ["M9", 444.224, 285.060], ["M9", 444.224, 286.060], ["M9", 494.224, 25.060], ["M9", 494.224, 26.060], ["M9", 494.224, 27.060], ["M9", 494.224, 28.060], ["M9", 494.224, 29.060], ["M9", 494.224, 30.060], ["M9", 494.224, 31.060], ["M9", 494.224, 32.060], ["M9", 494.224, 33.060], ["M9", 494.224, 34.060], ["M9", 494.224, 35.060], ["M9", 494.224, 36.060], ["M9", 494.224, 37.060], ["M9", 494.224, 125.060], ["M9", 494.224, 126.060], ["M9", 494.224, 127.060], ["M9", 494.224, 128.060], ["M9", 494.224, 129.060], ["M9", 494.224, 130.060], ["M9", 494.224, 131.060], ["M9", 494.224, 132.060], ["M9", 494.224, 133.060], ["M9", 494.224, 134.060], ["M9", 494.224, 135.060], ["M9", 494.224, 136.060], ["M9", 494.224, 137.060], ["M9", 494.224, 225.060], ["M9", 494.224, 226.060], ["M9", 494.224, 227.060], ["M9", 494.224, 228.060], ["M9", 494.224, 229.060], ["M9", 494.224, 230.060], ["M9", 494.224, 231.060], ["M9", 494.224, 232.060], ["M9", 494.224, 233.060], ["M9", 494.224, 234.060], ["M9", 494.224, 235.060], ["M9", 494.224, 236.060], ["M9", 494.224, 237.060], ["M9", 544.224, 75.060], ["M9", 544.224, 76.060], ["M9", 544.224, 77.060], ["M9", 544.224, 78.060], ["M9", 544.224, 79.060], ["M9", 544.224, 80.060], ["M9", 544.224, 81.060], ["M9", 544.224, 82.060], ["M9", 544.224, 83.060], ["M9", 544.224, 84.060], ["M9", 544.224, 85.060], ["M9", 544.224, 86.060], ["M9", 544.224, 87.060], ["M9", 544.224, 175.060], ["M9", 544.224, 176.060], ["M9", 544.224, 177.060], ["M9", 544.224, 178.060], ["M9", 544.224, 179.060], ["M9", 544.224, 180.060], ["M9", 544.224, 181.060], ["M9", 544.224, 182.060], ["M9", 544.224, 183.060], ["M9", 544.224, 184.060], ["M9", 544.224, 185.060], ["M9", 544.224, 186.060], ["M9", 544.224, 187.060], ["M9", 544.224, 275.060], ["M9", 544.224, 276.060], ["M9", 544.224, 277.060], ["M9", 544.224, 278.060], ["M9", 544.224, 279.060], ["M9", 544.224, 280.060], ["M9", 544.224, 281.060], ["M9", 544.224, 282.060], ["M9", 544.224, 283.060], ["M9", 544.224, 284.060], ["M9", 544.224, 285.060], ["M9", 544.224, 286.060], ["M9", 594.224, 25.060], ["M9", 594.224, 26.060], ["M9", 594.224, 27.060], ["M9", 594.224, 28.060], ["M9", 594.224, 29.060], ["M9", 594.224, 30.060], ["M9", 594.224, 31.060], ["M9", 594.224, 32.060], ["M9", 594.224, 33.060], ["M9", 594.224, 34.060], ["M9", 594.224, 35.060], ["M9", 594.224, 36.060], ["M9", 594.224, 37.060], ["M9", 594.224, 125.060], ["M9", 594.224, 126.060], ["M9", 594.224, 127.060], ["M9", 594.224, 128.060], ["M9", 594.224, 129.060], ["M9", 594.224, 130.060], ["M9", 594.224, 131.060], ["M9", 594.224, 132.060], ["M9", 594.224, 133.060], ["M9", 594.224, 134.060], ["M9", 594.224, 135.060], ["M9", 594.224, 136.060], ["M9", 594.224, 137.060], ["M9", 594.224, 225.060], ["M9", 594.224, 226.060], ["M9", 594.224, 227.060], ["M9", 594.224, 228.060], ["M9", 594.224, 229.060], ["M9", 594.224, 230.060], ["M9", 594.224, 231.060], ["M9", 594.224, 232.060], ["M9", 594.224, 233.060], ["M9", 594.224, 234.060], ["M9", 594.224, 235.060], ["M9", 594.224, 236.060], ["M9", 594.224, 237.060]]
