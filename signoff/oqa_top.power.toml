# Written by scripts/power_sources.tcl from 3_place.odb.def: bumps every 40.0 um per rail, 16.0 um pads, points every 2.0 um on M9.
[power]
sources.VDD = [
  ["M9", 24.160, 13.000],
  ["M9", 24.160, 15.000],
  ["M9", 24.160, 17.000],
  ["M9", 24.160, 19.000],
  ["M9", 24.160, 21.000],
  ["M9", 24.160, 23.000],
  ["M9", 24.160, 25.000],
  ["M9", 24.160, 27.000],
  ["M9", 16.160, 13.000],
  ["M9", 16.160, 15.000],
  ["M9", 16.160, 17.000],
  ["M9", 16.160, 19.000],
  ["M9", 16.160, 21.000],
  ["M9", 16.160, 23.000],
  ["M9", 16.160, 25.000],
  ["M9", 16.160, 27.000],
  ["M9", 24.160, 53.000],
  ["M9", 24.160, 55.000],
  ["M9", 24.160, 57.000],
  ["M9", 24.160, 59.000],
  ["M9", 24.160, 61.000],
  ["M9", 24.160, 63.000],
  ["M9", 24.160, 65.000],
  ["M9", 24.160, 67.000],
  ["M9", 16.160, 53.000],
  ["M9", 16.160, 55.000],
  ["M9", 16.160, 57.000],
  ["M9", 16.160, 59.000],
  ["M9", 16.160, 61.000],
  ["M9", 16.160, 63.000],
  ["M9", 16.160, 65.000],
  ["M9", 16.160, 67.000],
  ["M9", 24.160, 93.000],
  ["M9", 24.160, 95.000],
  ["M9", 24.160, 97.000],
  ["M9", 24.160, 99.000],
  ["M9", 24.160, 101.000],
  ["M9", 24.160, 103.000],
  ["M9", 24.160, 105.000],
  ["M9", 24.160, 107.000],
  ["M9", 16.160, 93.000],
  ["M9", 16.160, 95.000],
  ["M9", 16.160, 97.000],
  ["M9", 16.160, 99.000],
  ["M9", 16.160, 101.000],
  ["M9", 16.160, 103.000],
  ["M9", 16.160, 105.000],
  ["M9", 16.160, 107.000],
  ["M9", 24.160, 133.000],
  ["M9", 24.160, 135.000],
  ["M9", 24.160, 137.000],
  ["M9", 24.160, 139.000],
  ["M9", 24.160, 141.000],
  ["M9", 24.160, 143.000],
  ["M9", 24.160, 145.000],
  ["M9", 24.160, 147.000],
  ["M9", 16.160, 133.000],
  ["M9", 16.160, 135.000],
  ["M9", 16.160, 137.000],
  ["M9", 16.160, 139.000],
  ["M9", 16.160, 141.000],
  ["M9", 16.160, 143.000],
  ["M9", 16.160, 145.000],
  ["M9", 16.160, 147.000],
  ["M9", 24.160, 173.000],
  ["M9", 24.160, 175.000],
  ["M9", 24.160, 177.000],
  ["M9", 24.160, 179.000],
  ["M9", 24.160, 181.000],
  ["M9", 24.160, 183.000],
  ["M9", 24.160, 185.000],
  ["M9", 24.160, 187.000],
  ["M9", 16.160, 173.000],
  ["M9", 16.160, 175.000],
  ["M9", 16.160, 177.000],
  ["M9", 16.160, 179.000],
  ["M9", 16.160, 181.000],
  ["M9", 16.160, 183.000],
  ["M9", 16.160, 185.000],
  ["M9", 16.160, 187.000],
  ["M9", 24.160, 213.000],
  ["M9", 24.160, 215.000],
  ["M9", 24.160, 217.000],
  ["M9", 24.160, 219.000],
  ["M9", 24.160, 221.000],
  ["M9", 24.160, 223.000],
  ["M9", 24.160, 225.000],
  ["M9", 24.160, 227.000],
  ["M9", 16.160, 213.000],
  ["M9", 16.160, 215.000],
  ["M9", 16.160, 217.000],
  ["M9", 16.160, 219.000],
  ["M9", 16.160, 221.000],
  ["M9", 16.160, 223.000],
  ["M9", 16.160, 225.000],
  ["M9", 16.160, 227.000],
  ["M9", 64.160, 13.000],
  ["M9", 64.160, 15.000],
  ["M9", 64.160, 17.000],
  ["M9", 64.160, 19.000],
  ["M9", 64.160, 21.000],
  ["M9", 64.160, 23.000],
  ["M9", 64.160, 25.000],
  ["M9", 64.160, 27.000],
  ["M9", 56.160, 13.000],
  ["M9", 56.160, 15.000],
  ["M9", 56.160, 17.000],
  ["M9", 56.160, 19.000],
  ["M9", 56.160, 21.000],
  ["M9", 56.160, 23.000],
  ["M9", 56.160, 25.000],
  ["M9", 56.160, 27.000],
  ["M9", 64.160, 53.000],
  ["M9", 64.160, 55.000],
  ["M9", 64.160, 57.000],
  ["M9", 64.160, 59.000],
  ["M9", 64.160, 61.000],
  ["M9", 64.160, 63.000],
  ["M9", 64.160, 65.000],
  ["M9", 64.160, 67.000],
  ["M9", 56.160, 53.000],
  ["M9", 56.160, 55.000],
  ["M9", 56.160, 57.000],
  ["M9", 56.160, 59.000],
  ["M9", 56.160, 61.000],
  ["M9", 56.160, 63.000],
  ["M9", 56.160, 65.000],
  ["M9", 56.160, 67.000],
  ["M9", 64.160, 93.000],
  ["M9", 64.160, 95.000],
  ["M9", 64.160, 97.000],
  ["M9", 64.160, 99.000],
  ["M9", 64.160, 101.000],
  ["M9", 64.160, 103.000],
  ["M9", 64.160, 105.000],
  ["M9", 64.160, 107.000],
  ["M9", 56.160, 93.000],
  ["M9", 56.160, 95.000],
  ["M9", 56.160, 97.000],
  ["M9", 56.160, 99.000],
  ["M9", 56.160, 101.000],
  ["M9", 56.160, 103.000],
  ["M9", 56.160, 105.000],
  ["M9", 56.160, 107.000],
  ["M9", 64.160, 133.000],
  ["M9", 64.160, 135.000],
  ["M9", 64.160, 137.000],
  ["M9", 64.160, 139.000],
  ["M9", 64.160, 141.000],
  ["M9", 64.160, 143.000],
  ["M9", 64.160, 145.000],
  ["M9", 64.160, 147.000],
  ["M9", 56.160, 133.000],
  ["M9", 56.160, 135.000],
  ["M9", 56.160, 137.000],
  ["M9", 56.160, 139.000],
  ["M9", 56.160, 141.000],
  ["M9", 56.160, 143.000],
  ["M9", 56.160, 145.000],
  ["M9", 56.160, 147.000],
  ["M9", 64.160, 173.000],
  ["M9", 64.160, 175.000],
  ["M9", 64.160, 177.000],
  ["M9", 64.160, 179.000],
  ["M9", 64.160, 181.000],
  ["M9", 64.160, 183.000],
  ["M9", 64.160, 185.000],
  ["M9", 64.160, 187.000],
  ["M9", 56.160, 173.000],
  ["M9", 56.160, 175.000],
  ["M9", 56.160, 177.000],
  ["M9", 56.160, 179.000],
  ["M9", 56.160, 181.000],
  ["M9", 56.160, 183.000],
  ["M9", 56.160, 185.000],
  ["M9", 56.160, 187.000],
  ["M9", 64.160, 213.000],
  ["M9", 64.160, 215.000],
  ["M9", 64.160, 217.000],
  ["M9", 64.160, 219.000],
  ["M9", 64.160, 221.000],
  ["M9", 64.160, 223.000],
  ["M9", 64.160, 225.000],
  ["M9", 64.160, 227.000],
  ["M9", 56.160, 213.000],
  ["M9", 56.160, 215.000],
  ["M9", 56.160, 217.000],
  ["M9", 56.160, 219.000],
  ["M9", 56.160, 221.000],
  ["M9", 56.160, 223.000],
  ["M9", 56.160, 225.000],
  ["M9", 56.160, 227.000],
  ["M9", 104.160, 13.000],
  ["M9", 104.160, 15.000],
  ["M9", 104.160, 17.000],
  ["M9", 104.160, 19.000],
  ["M9", 104.160, 21.000],
  ["M9", 104.160, 23.000],
  ["M9", 104.160, 25.000],
  ["M9", 104.160, 27.000],
  ["M9", 96.160, 13.000],
  ["M9", 96.160, 15.000],
  ["M9", 96.160, 17.000],
  ["M9", 96.160, 19.000],
  ["M9", 96.160, 21.000],
  ["M9", 96.160, 23.000],
  ["M9", 96.160, 25.000],
  ["M9", 96.160, 27.000],
  ["M9", 104.160, 53.000],
  ["M9", 104.160, 55.000],
  ["M9", 104.160, 57.000],
  ["M9", 104.160, 59.000],
  ["M9", 104.160, 61.000],
  ["M9", 104.160, 63.000],
  ["M9", 104.160, 65.000],
  ["M9", 104.160, 67.000],
  ["M9", 96.160, 53.000],
  ["M9", 96.160, 55.000],
  ["M9", 96.160, 57.000],
  ["M9", 96.160, 59.000],
  ["M9", 96.160, 61.000],
  ["M9", 96.160, 63.000],
  ["M9", 96.160, 65.000],
  ["M9", 96.160, 67.000],
  ["M9", 104.160, 93.000],
  ["M9", 104.160, 95.000],
  ["M9", 104.160, 97.000],
  ["M9", 104.160, 99.000],
  ["M9", 104.160, 101.000],
  ["M9", 104.160, 103.000],
  ["M9", 104.160, 105.000],
  ["M9", 104.160, 107.000],
  ["M9", 96.160, 93.000],
  ["M9", 96.160, 95.000],
  ["M9", 96.160, 97.000],
  ["M9", 96.160, 99.000],
  ["M9", 96.160, 101.000],
  ["M9", 96.160, 103.000],
  ["M9", 96.160, 105.000],
  ["M9", 96.160, 107.000],
  ["M9", 104.160, 133.000],
  ["M9", 104.160, 135.000],
  ["M9", 104.160, 137.000],
  ["M9", 104.160, 139.000],
  ["M9", 104.160, 141.000],
  ["M9", 104.160, 143.000],
  ["M9", 104.160, 145.000],
  ["M9", 104.160, 147.000],
  ["M9", 96.160, 133.000],
  ["M9", 96.160, 135.000],
  ["M9", 96.160, 137.000],
  ["M9", 96.160, 139.000],
  ["M9", 96.160, 141.000],
  ["M9", 96.160, 143.000],
  ["M9", 96.160, 145.000],
  ["M9", 96.160, 147.000],
  ["M9", 104.160, 173.000],
  ["M9", 104.160, 175.000],
  ["M9", 104.160, 177.000],
  ["M9", 104.160, 179.000],
  ["M9", 104.160, 181.000],
  ["M9", 104.160, 183.000],
  ["M9", 104.160, 185.000],
  ["M9", 104.160, 187.000],
  ["M9", 96.160, 173.000],
  ["M9", 96.160, 175.000],
  ["M9", 96.160, 177.000],
  ["M9", 96.160, 179.000],
  ["M9", 96.160, 181.000],
  ["M9", 96.160, 183.000],
  ["M9", 96.160, 185.000],
  ["M9", 96.160, 187.000],
  ["M9", 104.160, 213.000],
  ["M9", 104.160, 215.000],
  ["M9", 104.160, 217.000],
  ["M9", 104.160, 219.000],
  ["M9", 104.160, 221.000],
  ["M9", 104.160, 223.000],
  ["M9", 104.160, 225.000],
  ["M9", 104.160, 227.000],
  ["M9", 96.160, 213.000],
  ["M9", 96.160, 215.000],
  ["M9", 96.160, 217.000],
  ["M9", 96.160, 219.000],
  ["M9", 96.160, 221.000],
  ["M9", 96.160, 223.000],
  ["M9", 96.160, 225.000],
  ["M9", 96.160, 227.000],
  ["M9", 144.160, 13.000],
  ["M9", 144.160, 15.000],
  ["M9", 144.160, 17.000],
  ["M9", 144.160, 19.000],
  ["M9", 144.160, 21.000],
  ["M9", 144.160, 23.000],
  ["M9", 144.160, 25.000],
  ["M9", 144.160, 27.000],
  ["M9", 136.160, 13.000],
  ["M9", 136.160, 15.000],
  ["M9", 136.160, 17.000],
  ["M9", 136.160, 19.000],
  ["M9", 136.160, 21.000],
  ["M9", 136.160, 23.000],
  ["M9", 136.160, 25.000],
  ["M9", 136.160, 27.000],
  ["M9", 144.160, 53.000],
  ["M9", 144.160, 55.000],
  ["M9", 144.160, 57.000],
  ["M9", 144.160, 59.000],
  ["M9", 144.160, 61.000],
  ["M9", 144.160, 63.000],
  ["M9", 144.160, 65.000],
  ["M9", 144.160, 67.000],
  ["M9", 136.160, 53.000],
  ["M9", 136.160, 55.000],
  ["M9", 136.160, 57.000],
  ["M9", 136.160, 59.000],
  ["M9", 136.160, 61.000],
  ["M9", 136.160, 63.000],
  ["M9", 136.160, 65.000],
  ["M9", 136.160, 67.000],
  ["M9", 144.160, 93.000],
  ["M9", 144.160, 95.000],
  ["M9", 144.160, 97.000],
  ["M9", 144.160, 99.000],
  ["M9", 144.160, 101.000],
  ["M9", 144.160, 103.000],
  ["M9", 144.160, 105.000],
  ["M9", 144.160, 107.000],
  ["M9", 136.160, 93.000],
  ["M9", 136.160, 95.000],
  ["M9", 136.160, 97.000],
  ["M9", 136.160, 99.000],
  ["M9", 136.160, 101.000],
  ["M9", 136.160, 103.000],
  ["M9", 136.160, 105.000],
  ["M9", 136.160, 107.000],
  ["M9", 144.160, 133.000],
  ["M9", 144.160, 135.000],
  ["M9", 144.160, 137.000],
  ["M9", 144.160, 139.000],
  ["M9", 144.160, 141.000],
  ["M9", 144.160, 143.000],
  ["M9", 144.160, 145.000],
  ["M9", 144.160, 147.000],
  ["M9", 136.160, 133.000],
  ["M9", 136.160, 135.000],
  ["M9", 136.160, 137.000],
  ["M9", 136.160, 139.000],
  ["M9", 136.160, 141.000],
  ["M9", 136.160, 143.000],
  ["M9", 136.160, 145.000],
  ["M9", 136.160, 147.000],
  ["M9", 144.160, 173.000],
  ["M9", 144.160, 175.000],
  ["M9", 144.160, 177.000],
  ["M9", 144.160, 179.000],
  ["M9", 144.160, 181.000],
  ["M9", 144.160, 183.000],
  ["M9", 144.160, 185.000],
  ["M9", 144.160, 187.000],
  ["M9", 136.160, 173.000],
  ["M9", 136.160, 175.000],
  ["M9", 136.160, 177.000],
  ["M9", 136.160, 179.000],
  ["M9", 136.160, 181.000],
  ["M9", 136.160, 183.000],
  ["M9", 136.160, 185.000],
  ["M9", 136.160, 187.000],
  ["M9", 144.160, 213.000],
  ["M9", 144.160, 215.000],
  ["M9", 144.160, 217.000],
  ["M9", 144.160, 219.000],
  ["M9", 144.160, 221.000],
  ["M9", 144.160, 223.000],
  ["M9", 144.160, 225.000],
  ["M9", 144.160, 227.000],
  ["M9", 136.160, 213.000],
  ["M9", 136.160, 215.000],
  ["M9", 136.160, 217.000],
  ["M9", 136.160, 219.000],
  ["M9", 136.160, 221.000],
  ["M9", 136.160, 223.000],
  ["M9", 136.160, 225.000],
  ["M9", 136.160, 227.000],
  ["M9", 184.160, 13.000],
  ["M9", 184.160, 15.000],
  ["M9", 184.160, 17.000],
  ["M9", 184.160, 19.000],
  ["M9", 184.160, 21.000],
  ["M9", 184.160, 23.000],
  ["M9", 184.160, 25.000],
  ["M9", 184.160, 27.000],
  ["M9", 176.160, 13.000],
  ["M9", 176.160, 15.000],
  ["M9", 176.160, 17.000],
  ["M9", 176.160, 19.000],
  ["M9", 176.160, 21.000],
  ["M9", 176.160, 23.000],
  ["M9", 176.160, 25.000],
  ["M9", 176.160, 27.000],
  ["M9", 184.160, 53.000],
  ["M9", 184.160, 55.000],
  ["M9", 184.160, 57.000],
  ["M9", 184.160, 59.000],
  ["M9", 184.160, 61.000],
  ["M9", 184.160, 63.000],
  ["M9", 184.160, 65.000],
  ["M9", 184.160, 67.000],
  ["M9", 176.160, 53.000],
  ["M9", 176.160, 55.000],
  ["M9", 176.160, 57.000],
  ["M9", 176.160, 59.000],
  ["M9", 176.160, 61.000],
  ["M9", 176.160, 63.000],
  ["M9", 176.160, 65.000],
  ["M9", 176.160, 67.000],
  ["M9", 184.160, 93.000],
  ["M9", 184.160, 95.000],
  ["M9", 184.160, 97.000],
  ["M9", 184.160, 99.000],
  ["M9", 184.160, 101.000],
  ["M9", 184.160, 103.000],
  ["M9", 184.160, 105.000],
  ["M9", 184.160, 107.000],
  ["M9", 176.160, 93.000],
  ["M9", 176.160, 95.000],
  ["M9", 176.160, 97.000],
  ["M9", 176.160, 99.000],
  ["M9", 176.160, 101.000],
  ["M9", 176.160, 103.000],
  ["M9", 176.160, 105.000],
  ["M9", 176.160, 107.000],
  ["M9", 184.160, 133.000],
  ["M9", 184.160, 135.000],
  ["M9", 184.160, 137.000],
  ["M9", 184.160, 139.000],
  ["M9", 184.160, 141.000],
  ["M9", 184.160, 143.000],
  ["M9", 184.160, 145.000],
  ["M9", 184.160, 147.000],
  ["M9", 176.160, 133.000],
  ["M9", 176.160, 135.000],
  ["M9", 176.160, 137.000],
  ["M9", 176.160, 139.000],
  ["M9", 176.160, 141.000],
  ["M9", 176.160, 143.000],
  ["M9", 176.160, 145.000],
  ["M9", 176.160, 147.000],
  ["M9", 184.160, 173.000],
  ["M9", 184.160, 175.000],
  ["M9", 184.160, 177.000],
  ["M9", 184.160, 179.000],
  ["M9", 184.160, 181.000],
  ["M9", 184.160, 183.000],
  ["M9", 184.160, 185.000],
  ["M9", 184.160, 187.000],
  ["M9", 176.160, 173.000],
  ["M9", 176.160, 175.000],
  ["M9", 176.160, 177.000],
  ["M9", 176.160, 179.000],
  ["M9", 176.160, 181.000],
  ["M9", 176.160, 183.000],
  ["M9", 176.160, 185.000],
  ["M9", 176.160, 187.000],
  ["M9", 184.160, 213.000],
  ["M9", 184.160, 215.000],
  ["M9", 184.160, 217.000],
  ["M9", 184.160, 219.000],
  ["M9", 184.160, 221.000],
  ["M9", 184.160, 223.000],
  ["M9", 184.160, 225.000],
  ["M9", 184.160, 227.000],
  ["M9", 176.160, 213.000],
  ["M9", 176.160, 215.000],
  ["M9", 176.160, 217.000],
  ["M9", 176.160, 219.000],
  ["M9", 176.160, 221.000],
  ["M9", 176.160, 223.000],
  ["M9", 176.160, 225.000],
  ["M9", 176.160, 227.000],
  ["M9", 224.160, 13.000],
  ["M9", 224.160, 15.000],
  ["M9", 224.160, 17.000],
  ["M9", 224.160, 19.000],
  ["M9", 224.160, 21.000],
  ["M9", 224.160, 23.000],
  ["M9", 224.160, 25.000],
  ["M9", 224.160, 27.000],
  ["M9", 216.160, 13.000],
  ["M9", 216.160, 15.000],
  ["M9", 216.160, 17.000],
  ["M9", 216.160, 19.000],
  ["M9", 216.160, 21.000],
  ["M9", 216.160, 23.000],
  ["M9", 216.160, 25.000],
  ["M9", 216.160, 27.000],
  ["M9", 224.160, 53.000],
  ["M9", 224.160, 55.000],
  ["M9", 224.160, 57.000],
  ["M9", 224.160, 59.000],
  ["M9", 224.160, 61.000],
  ["M9", 224.160, 63.000],
  ["M9", 224.160, 65.000],
  ["M9", 224.160, 67.000],
  ["M9", 216.160, 53.000],
  ["M9", 216.160, 55.000],
  ["M9", 216.160, 57.000],
  ["M9", 216.160, 59.000],
  ["M9", 216.160, 61.000],
  ["M9", 216.160, 63.000],
  ["M9", 216.160, 65.000],
  ["M9", 216.160, 67.000],
  ["M9", 224.160, 93.000],
  ["M9", 224.160, 95.000],
  ["M9", 224.160, 97.000],
  ["M9", 224.160, 99.000],
  ["M9", 224.160, 101.000],
  ["M9", 224.160, 103.000],
  ["M9", 224.160, 105.000],
  ["M9", 224.160, 107.000],
  ["M9", 216.160, 93.000],
  ["M9", 216.160, 95.000],
  ["M9", 216.160, 97.000],
  ["M9", 216.160, 99.000],
  ["M9", 216.160, 101.000],
  ["M9", 216.160, 103.000],
  ["M9", 216.160, 105.000],
  ["M9", 216.160, 107.000],
  ["M9", 224.160, 133.000],
  ["M9", 224.160, 135.000],
  ["M9", 224.160, 137.000],
  ["M9", 224.160, 139.000],
  ["M9", 224.160, 141.000],
  ["M9", 224.160, 143.000],
  ["M9", 224.160, 145.000],
  ["M9", 224.160, 147.000],
  ["M9", 216.160, 133.000],
  ["M9", 216.160, 135.000],
  ["M9", 216.160, 137.000],
  ["M9", 216.160, 139.000],
  ["M9", 216.160, 141.000],
  ["M9", 216.160, 143.000],
  ["M9", 216.160, 145.000],
  ["M9", 216.160, 147.000],
  ["M9", 224.160, 173.000],
  ["M9", 224.160, 175.000],
  ["M9", 224.160, 177.000],
  ["M9", 224.160, 179.000],
  ["M9", 224.160, 181.000],
  ["M9", 224.160, 183.000],
  ["M9", 224.160, 185.000],
  ["M9", 224.160, 187.000],
  ["M9", 216.160, 173.000],
  ["M9", 216.160, 175.000],
  ["M9", 216.160, 177.000],
  ["M9", 216.160, 179.000],
  ["M9", 216.160, 181.000],
  ["M9", 216.160, 183.000],
  ["M9", 216.160, 185.000],
  ["M9", 216.160, 187.000],
  ["M9", 224.160, 213.000],
  ["M9", 224.160, 215.000],
  ["M9", 224.160, 217.000],
  ["M9", 224.160, 219.000],
  ["M9", 224.160, 221.000],
  ["M9", 224.160, 223.000],
  ["M9", 224.160, 225.000],
  ["M9", 224.160, 227.000],
  ["M9", 216.160, 213.000],
  ["M9", 216.160, 215.000],
  ["M9", 216.160, 217.000],
  ["M9", 216.160, 219.000],
  ["M9", 216.160, 221.000],
  ["M9", 216.160, 223.000],
  ["M9", 216.160, 225.000],
  ["M9", 216.160, 227.000],
  ["M9", 264.160, 13.000],
  ["M9", 264.160, 15.000],
  ["M9", 264.160, 17.000],
  ["M9", 264.160, 19.000],
  ["M9", 264.160, 21.000],
  ["M9", 264.160, 23.000],
  ["M9", 264.160, 25.000],
  ["M9", 264.160, 27.000],
  ["M9", 256.160, 13.000],
  ["M9", 256.160, 15.000],
  ["M9", 256.160, 17.000],
  ["M9", 256.160, 19.000],
  ["M9", 256.160, 21.000],
  ["M9", 256.160, 23.000],
  ["M9", 256.160, 25.000],
  ["M9", 256.160, 27.000],
  ["M9", 264.160, 53.000],
  ["M9", 264.160, 55.000],
  ["M9", 264.160, 57.000],
  ["M9", 264.160, 59.000],
  ["M9", 264.160, 61.000],
  ["M9", 264.160, 63.000],
  ["M9", 264.160, 65.000],
  ["M9", 264.160, 67.000],
  ["M9", 256.160, 53.000],
  ["M9", 256.160, 55.000],
  ["M9", 256.160, 57.000],
  ["M9", 256.160, 59.000],
  ["M9", 256.160, 61.000],
  ["M9", 256.160, 63.000],
  ["M9", 256.160, 65.000],
  ["M9", 256.160, 67.000],
  ["M9", 264.160, 93.000],
  ["M9", 264.160, 95.000],
  ["M9", 264.160, 97.000],
  ["M9", 264.160, 99.000],
  ["M9", 264.160, 101.000],
  ["M9", 264.160, 103.000],
  ["M9", 264.160, 105.000],
  ["M9", 264.160, 107.000],
  ["M9", 256.160, 93.000],
  ["M9", 256.160, 95.000],
  ["M9", 256.160, 97.000],
  ["M9", 256.160, 99.000],
  ["M9", 256.160, 101.000],
  ["M9", 256.160, 103.000],
  ["M9", 256.160, 105.000],
  ["M9", 256.160, 107.000],
  ["M9", 264.160, 133.000],
  ["M9", 264.160, 135.000],
  ["M9", 264.160, 137.000],
  ["M9", 264.160, 139.000],
  ["M9", 264.160, 141.000],
  ["M9", 264.160, 143.000],
  ["M9", 264.160, 145.000],
  ["M9", 264.160, 147.000],
  ["M9", 256.160, 133.000],
  ["M9", 256.160, 135.000],
  ["M9", 256.160, 137.000],
  ["M9", 256.160, 139.000],
  ["M9", 256.160, 141.000],
  ["M9", 256.160, 143.000],
  ["M9", 256.160, 145.000],
  ["M9", 256.160, 147.000],
  ["M9", 264.160, 173.000],
  ["M9", 264.160, 175.000],
  ["M9", 264.160, 177.000],
  ["M9", 264.160, 179.000],
  ["M9", 264.160, 181.000],
  ["M9", 264.160, 183.000],
  ["M9", 264.160, 185.000],
  ["M9", 264.160, 187.000],
  ["M9", 256.160, 173.000],
  ["M9", 256.160, 175.000],
  ["M9", 256.160, 177.000],
  ["M9", 256.160, 179.000],
  ["M9", 256.160, 181.000],
  ["M9", 256.160, 183.000],
  ["M9", 256.160, 185.000],
  ["M9", 256.160, 187.000],
  ["M9", 264.160, 213.000],
  ["M9", 264.160, 215.000],
  ["M9", 264.160, 217.000],
  ["M9", 264.160, 219.000],
  ["M9", 264.160, 221.000],
  ["M9", 264.160, 223.000],
  ["M9", 264.160, 225.000],
  ["M9", 264.160, 227.000],
  ["M9", 256.160, 213.000],
  ["M9", 256.160, 215.000],
  ["M9", 256.160, 217.000],
  ["M9", 256.160, 219.000],
  ["M9", 256.160, 221.000],
  ["M9", 256.160, 223.000],
  ["M9", 256.160, 225.000],
  ["M9", 256.160, 227.000],
  ["M9", 304.160, 13.000],
  ["M9", 304.160, 15.000],
  ["M9", 304.160, 17.000],
  ["M9", 304.160, 19.000],
  ["M9", 304.160, 21.000],
  ["M9", 304.160, 23.000],
  ["M9", 304.160, 25.000],
  ["M9", 304.160, 27.000],
  ["M9", 296.160, 13.000],
  ["M9", 296.160, 15.000],
  ["M9", 296.160, 17.000],
  ["M9", 296.160, 19.000],
  ["M9", 296.160, 21.000],
  ["M9", 296.160, 23.000],
  ["M9", 296.160, 25.000],
  ["M9", 296.160, 27.000],
  ["M9", 304.160, 53.000],
  ["M9", 304.160, 55.000],
  ["M9", 304.160, 57.000],
  ["M9", 304.160, 59.000],
  ["M9", 304.160, 61.000],
  ["M9", 304.160, 63.000],
  ["M9", 304.160, 65.000],
  ["M9", 304.160, 67.000],
  ["M9", 296.160, 53.000],
  ["M9", 296.160, 55.000],
  ["M9", 296.160, 57.000],
  ["M9", 296.160, 59.000],
  ["M9", 296.160, 61.000],
  ["M9", 296.160, 63.000],
  ["M9", 296.160, 65.000],
  ["M9", 296.160, 67.000],
  ["M9", 304.160, 93.000],
  ["M9", 304.160, 95.000],
  ["M9", 304.160, 97.000],
  ["M9", 304.160, 99.000],
  ["M9", 304.160, 101.000],
  ["M9", 304.160, 103.000],
  ["M9", 304.160, 105.000],
  ["M9", 304.160, 107.000],
  ["M9", 296.160, 93.000],
  ["M9", 296.160, 95.000],
  ["M9", 296.160, 97.000],
  ["M9", 296.160, 99.000],
  ["M9", 296.160, 101.000],
  ["M9", 296.160, 103.000],
  ["M9", 296.160, 105.000],
  ["M9", 296.160, 107.000],
  ["M9", 304.160, 133.000],
  ["M9", 304.160, 135.000],
  ["M9", 304.160, 137.000],
  ["M9", 304.160, 139.000],
  ["M9", 304.160, 141.000],
  ["M9", 304.160, 143.000],
  ["M9", 304.160, 145.000],
  ["M9", 304.160, 147.000],
  ["M9", 296.160, 133.000],
  ["M9", 296.160, 135.000],
  ["M9", 296.160, 137.000],
  ["M9", 296.160, 139.000],
  ["M9", 296.160, 141.000],
  ["M9", 296.160, 143.000],
  ["M9", 296.160, 145.000],
  ["M9", 296.160, 147.000],
  ["M9", 304.160, 173.000],
  ["M9", 304.160, 175.000],
  ["M9", 304.160, 177.000],
  ["M9", 304.160, 179.000],
  ["M9", 304.160, 181.000],
  ["M9", 304.160, 183.000],
  ["M9", 304.160, 185.000],
  ["M9", 304.160, 187.000],
  ["M9", 296.160, 173.000],
  ["M9", 296.160, 175.000],
  ["M9", 296.160, 177.000],
  ["M9", 296.160, 179.000],
  ["M9", 296.160, 181.000],
  ["M9", 296.160, 183.000],
  ["M9", 296.160, 185.000],
  ["M9", 296.160, 187.000],
  ["M9", 304.160, 213.000],
  ["M9", 304.160, 215.000],
  ["M9", 304.160, 217.000],
  ["M9", 304.160, 219.000],
  ["M9", 304.160, 221.000],
  ["M9", 304.160, 223.000],
  ["M9", 304.160, 225.000],
  ["M9", 304.160, 227.000],
  ["M9", 296.160, 213.000],
  ["M9", 296.160, 215.000],
  ["M9", 296.160, 217.000],
  ["M9", 296.160, 219.000],
  ["M9", 296.160, 221.000],
  ["M9", 296.160, 223.000],
  ["M9", 296.160, 225.000],
  ["M9", 296.160, 227.000],
  ["M9", 344.160, 13.000],
  ["M9", 344.160, 15.000],
  ["M9", 344.160, 17.000],
  ["M9", 344.160, 19.000],
  ["M9", 344.160, 21.000],
  ["M9", 344.160, 23.000],
  ["M9", 344.160, 25.000],
  ["M9", 344.160, 27.000],
  ["M9", 336.160, 13.000],
  ["M9", 336.160, 15.000],
  ["M9", 336.160, 17.000],
  ["M9", 336.160, 19.000],
  ["M9", 336.160, 21.000],
  ["M9", 336.160, 23.000],
  ["M9", 336.160, 25.000],
  ["M9", 336.160, 27.000],
  ["M9", 344.160, 53.000],
  ["M9", 344.160, 55.000],
  ["M9", 344.160, 57.000],
  ["M9", 344.160, 59.000],
  ["M9", 344.160, 61.000],
  ["M9", 344.160, 63.000],
  ["M9", 344.160, 65.000],
  ["M9", 344.160, 67.000],
  ["M9", 336.160, 53.000],
  ["M9", 336.160, 55.000],
  ["M9", 336.160, 57.000],
  ["M9", 336.160, 59.000],
  ["M9", 336.160, 61.000],
  ["M9", 336.160, 63.000],
  ["M9", 336.160, 65.000],
  ["M9", 336.160, 67.000],
  ["M9", 344.160, 93.000],
  ["M9", 344.160, 95.000],
  ["M9", 344.160, 97.000],
  ["M9", 344.160, 99.000],
  ["M9", 344.160, 101.000],
  ["M9", 344.160, 103.000],
  ["M9", 344.160, 105.000],
  ["M9", 344.160, 107.000],
  ["M9", 336.160, 93.000],
  ["M9", 336.160, 95.000],
  ["M9", 336.160, 97.000],
  ["M9", 336.160, 99.000],
  ["M9", 336.160, 101.000],
  ["M9", 336.160, 103.000],
  ["M9", 336.160, 105.000],
  ["M9", 336.160, 107.000],
  ["M9", 344.160, 133.000],
  ["M9", 344.160, 135.000],
  ["M9", 344.160, 137.000],
  ["M9", 344.160, 139.000],
  ["M9", 344.160, 141.000],
  ["M9", 344.160, 143.000],
  ["M9", 344.160, 145.000],
  ["M9", 344.160, 147.000],
  ["M9", 336.160, 133.000],
  ["M9", 336.160, 135.000],
  ["M9", 336.160, 137.000],
  ["M9", 336.160, 139.000],
  ["M9", 336.160, 141.000],
  ["M9", 336.160, 143.000],
  ["M9", 336.160, 145.000],
  ["M9", 336.160, 147.000],
  ["M9", 344.160, 173.000],
  ["M9", 344.160, 175.000],
  ["M9", 344.160, 177.000],
  ["M9", 344.160, 179.000],
  ["M9", 344.160, 181.000],
  ["M9", 344.160, 183.000],
  ["M9", 344.160, 185.000],
  ["M9", 344.160, 187.000],
  ["M9", 336.160, 173.000],
  ["M9", 336.160, 175.000],
  ["M9", 336.160, 177.000],
  ["M9", 336.160, 179.000],
  ["M9", 336.160, 181.000],
  ["M9", 336.160, 183.000],
  ["M9", 336.160, 185.000],
  ["M9", 336.160, 187.000],
  ["M9", 344.160, 213.000],
  ["M9", 344.160, 215.000],
  ["M9", 344.160, 217.000],
  ["M9", 344.160, 219.000],
  ["M9", 344.160, 221.000],
  ["M9", 344.160, 223.000],
  ["M9", 344.160, 225.000],
  ["M9", 344.160, 227.000],
  ["M9", 336.160, 213.000],
  ["M9", 336.160, 215.000],
  ["M9", 336.160, 217.000],
  ["M9", 336.160, 219.000],
  ["M9", 336.160, 221.000],
  ["M9", 336.160, 223.000],
  ["M9", 336.160, 225.000],
  ["M9", 336.160, 227.000],
]
sources.VSS = [
  ["M9", 44.160, 33.000],
  ["M9", 44.160, 35.000],
  ["M9", 44.160, 37.000],
  ["M9", 44.160, 39.000],
  ["M9", 44.160, 41.000],
  ["M9", 44.160, 43.000],
  ["M9", 44.160, 45.000],
  ["M9", 44.160, 47.000],
  ["M9", 36.160, 33.000],
  ["M9", 36.160, 35.000],
  ["M9", 36.160, 37.000],
  ["M9", 36.160, 39.000],
  ["M9", 36.160, 41.000],
  ["M9", 36.160, 43.000],
  ["M9", 36.160, 45.000],
  ["M9", 36.160, 47.000],
  ["M9", 44.160, 73.000],
  ["M9", 44.160, 75.000],
  ["M9", 44.160, 77.000],
  ["M9", 44.160, 79.000],
  ["M9", 44.160, 81.000],
  ["M9", 44.160, 83.000],
  ["M9", 44.160, 85.000],
  ["M9", 44.160, 87.000],
  ["M9", 36.160, 73.000],
  ["M9", 36.160, 75.000],
  ["M9", 36.160, 77.000],
  ["M9", 36.160, 79.000],
  ["M9", 36.160, 81.000],
  ["M9", 36.160, 83.000],
  ["M9", 36.160, 85.000],
  ["M9", 36.160, 87.000],
  ["M9", 44.160, 113.000],
  ["M9", 44.160, 115.000],
  ["M9", 44.160, 117.000],
  ["M9", 44.160, 119.000],
  ["M9", 44.160, 121.000],
  ["M9", 44.160, 123.000],
  ["M9", 44.160, 125.000],
  ["M9", 44.160, 127.000],
  ["M9", 36.160, 113.000],
  ["M9", 36.160, 115.000],
  ["M9", 36.160, 117.000],
  ["M9", 36.160, 119.000],
  ["M9", 36.160, 121.000],
  ["M9", 36.160, 123.000],
  ["M9", 36.160, 125.000],
  ["M9", 36.160, 127.000],
  ["M9", 44.160, 153.000],
  ["M9", 44.160, 155.000],
  ["M9", 44.160, 157.000],
  ["M9", 44.160, 159.000],
  ["M9", 44.160, 161.000],
  ["M9", 44.160, 163.000],
  ["M9", 44.160, 165.000],
  ["M9", 44.160, 167.000],
  ["M9", 36.160, 153.000],
  ["M9", 36.160, 155.000],
  ["M9", 36.160, 157.000],
  ["M9", 36.160, 159.000],
  ["M9", 36.160, 161.000],
  ["M9", 36.160, 163.000],
  ["M9", 36.160, 165.000],
  ["M9", 36.160, 167.000],
  ["M9", 44.160, 193.000],
  ["M9", 44.160, 195.000],
  ["M9", 44.160, 197.000],
  ["M9", 44.160, 199.000],
  ["M9", 44.160, 201.000],
  ["M9", 44.160, 203.000],
  ["M9", 44.160, 205.000],
  ["M9", 44.160, 207.000],
  ["M9", 36.160, 193.000],
  ["M9", 36.160, 195.000],
  ["M9", 36.160, 197.000],
  ["M9", 36.160, 199.000],
  ["M9", 36.160, 201.000],
  ["M9", 36.160, 203.000],
  ["M9", 36.160, 205.000],
  ["M9", 36.160, 207.000],
  ["M9", 84.160, 33.000],
  ["M9", 84.160, 35.000],
  ["M9", 84.160, 37.000],
  ["M9", 84.160, 39.000],
  ["M9", 84.160, 41.000],
  ["M9", 84.160, 43.000],
  ["M9", 84.160, 45.000],
  ["M9", 84.160, 47.000],
  ["M9", 76.160, 33.000],
  ["M9", 76.160, 35.000],
  ["M9", 76.160, 37.000],
  ["M9", 76.160, 39.000],
  ["M9", 76.160, 41.000],
  ["M9", 76.160, 43.000],
  ["M9", 76.160, 45.000],
  ["M9", 76.160, 47.000],
  ["M9", 84.160, 73.000],
  ["M9", 84.160, 75.000],
  ["M9", 84.160, 77.000],
  ["M9", 84.160, 79.000],
  ["M9", 84.160, 81.000],
  ["M9", 84.160, 83.000],
  ["M9", 84.160, 85.000],
  ["M9", 84.160, 87.000],
  ["M9", 76.160, 73.000],
  ["M9", 76.160, 75.000],
  ["M9", 76.160, 77.000],
  ["M9", 76.160, 79.000],
  ["M9", 76.160, 81.000],
  ["M9", 76.160, 83.000],
  ["M9", 76.160, 85.000],
  ["M9", 76.160, 87.000],
  ["M9", 84.160, 113.000],
  ["M9", 84.160, 115.000],
  ["M9", 84.160, 117.000],
  ["M9", 84.160, 119.000],
  ["M9", 84.160, 121.000],
  ["M9", 84.160, 123.000],
  ["M9", 84.160, 125.000],
  ["M9", 84.160, 127.000],
  ["M9", 76.160, 113.000],
  ["M9", 76.160, 115.000],
  ["M9", 76.160, 117.000],
  ["M9", 76.160, 119.000],
  ["M9", 76.160, 121.000],
  ["M9", 76.160, 123.000],
  ["M9", 76.160, 125.000],
  ["M9", 76.160, 127.000],
  ["M9", 84.160, 153.000],
  ["M9", 84.160, 155.000],
  ["M9", 84.160, 157.000],
  ["M9", 84.160, 159.000],
  ["M9", 84.160, 161.000],
  ["M9", 84.160, 163.000],
  ["M9", 84.160, 165.000],
  ["M9", 84.160, 167.000],
  ["M9", 76.160, 153.000],
  ["M9", 76.160, 155.000],
  ["M9", 76.160, 157.000],
  ["M9", 76.160, 159.000],
  ["M9", 76.160, 161.000],
  ["M9", 76.160, 163.000],
  ["M9", 76.160, 165.000],
  ["M9", 76.160, 167.000],
  ["M9", 84.160, 193.000],
  ["M9", 84.160, 195.000],
  ["M9", 84.160, 197.000],
  ["M9", 84.160, 199.000],
  ["M9", 84.160, 201.000],
  ["M9", 84.160, 203.000],
  ["M9", 84.160, 205.000],
  ["M9", 84.160, 207.000],
  ["M9", 76.160, 193.000],
  ["M9", 76.160, 195.000],
  ["M9", 76.160, 197.000],
  ["M9", 76.160, 199.000],
  ["M9", 76.160, 201.000],
  ["M9", 76.160, 203.000],
  ["M9", 76.160, 205.000],
  ["M9", 76.160, 207.000],
  ["M9", 124.160, 33.000],
  ["M9", 124.160, 35.000],
  ["M9", 124.160, 37.000],
  ["M9", 124.160, 39.000],
  ["M9", 124.160, 41.000],
  ["M9", 124.160, 43.000],
  ["M9", 124.160, 45.000],
  ["M9", 124.160, 47.000],
  ["M9", 116.160, 33.000],
  ["M9", 116.160, 35.000],
  ["M9", 116.160, 37.000],
  ["M9", 116.160, 39.000],
  ["M9", 116.160, 41.000],
  ["M9", 116.160, 43.000],
  ["M9", 116.160, 45.000],
  ["M9", 116.160, 47.000],
  ["M9", 124.160, 73.000],
  ["M9", 124.160, 75.000],
  ["M9", 124.160, 77.000],
  ["M9", 124.160, 79.000],
  ["M9", 124.160, 81.000],
  ["M9", 124.160, 83.000],
  ["M9", 124.160, 85.000],
  ["M9", 124.160, 87.000],
  ["M9", 116.160, 73.000],
  ["M9", 116.160, 75.000],
  ["M9", 116.160, 77.000],
  ["M9", 116.160, 79.000],
  ["M9", 116.160, 81.000],
  ["M9", 116.160, 83.000],
  ["M9", 116.160, 85.000],
  ["M9", 116.160, 87.000],
  ["M9", 124.160, 113.000],
  ["M9", 124.160, 115.000],
  ["M9", 124.160, 117.000],
  ["M9", 124.160, 119.000],
  ["M9", 124.160, 121.000],
  ["M9", 124.160, 123.000],
  ["M9", 124.160, 125.000],
  ["M9", 124.160, 127.000],
  ["M9", 116.160, 113.000],
  ["M9", 116.160, 115.000],
  ["M9", 116.160, 117.000],
  ["M9", 116.160, 119.000],
  ["M9", 116.160, 121.000],
  ["M9", 116.160, 123.000],
  ["M9", 116.160, 125.000],
  ["M9", 116.160, 127.000],
  ["M9", 124.160, 153.000],
  ["M9", 124.160, 155.000],
  ["M9", 124.160, 157.000],
  ["M9", 124.160, 159.000],
  ["M9", 124.160, 161.000],
  ["M9", 124.160, 163.000],
  ["M9", 124.160, 165.000],
  ["M9", 124.160, 167.000],
  ["M9", 116.160, 153.000],
  ["M9", 116.160, 155.000],
  ["M9", 116.160, 157.000],
  ["M9", 116.160, 159.000],
  ["M9", 116.160, 161.000],
  ["M9", 116.160, 163.000],
  ["M9", 116.160, 165.000],
  ["M9", 116.160, 167.000],
  ["M9", 124.160, 193.000],
  ["M9", 124.160, 195.000],
  ["M9", 124.160, 197.000],
  ["M9", 124.160, 199.000],
  ["M9", 124.160, 201.000],
  ["M9", 124.160, 203.000],
  ["M9", 124.160, 205.000],
  ["M9", 124.160, 207.000],
  ["M9", 116.160, 193.000],
  ["M9", 116.160, 195.000],
  ["M9", 116.160, 197.000],
  ["M9", 116.160, 199.000],
  ["M9", 116.160, 201.000],
  ["M9", 116.160, 203.000],
  ["M9", 116.160, 205.000],
  ["M9", 116.160, 207.000],
  ["M9", 164.160, 33.000],
  ["M9", 164.160, 35.000],
  ["M9", 164.160, 37.000],
  ["M9", 164.160, 39.000],
  ["M9", 164.160, 41.000],
  ["M9", 164.160, 43.000],
  ["M9", 164.160, 45.000],
  ["M9", 164.160, 47.000],
  ["M9", 156.160, 33.000],
  ["M9", 156.160, 35.000],
  ["M9", 156.160, 37.000],
  ["M9", 156.160, 39.000],
  ["M9", 156.160, 41.000],
  ["M9", 156.160, 43.000],
  ["M9", 156.160, 45.000],
  ["M9", 156.160, 47.000],
  ["M9", 164.160, 73.000],
  ["M9", 164.160, 75.000],
  ["M9", 164.160, 77.000],
  ["M9", 164.160, 79.000],
  ["M9", 164.160, 81.000],
  ["M9", 164.160, 83.000],
  ["M9", 164.160, 85.000],
  ["M9", 164.160, 87.000],
  ["M9", 156.160, 73.000],
  ["M9", 156.160, 75.000],
  ["M9", 156.160, 77.000],
  ["M9", 156.160, 79.000],
  ["M9", 156.160, 81.000],
  ["M9", 156.160, 83.000],
  ["M9", 156.160, 85.000],
  ["M9", 156.160, 87.000],
  ["M9", 164.160, 113.000],
  ["M9", 164.160, 115.000],
  ["M9", 164.160, 117.000],
  ["M9", 164.160, 119.000],
  ["M9", 164.160, 121.000],
  ["M9", 164.160, 123.000],
  ["M9", 164.160, 125.000],
  ["M9", 164.160, 127.000],
  ["M9", 156.160, 113.000],
  ["M9", 156.160, 115.000],
  ["M9", 156.160, 117.000],
  ["M9", 156.160, 119.000],
  ["M9", 156.160, 121.000],
  ["M9", 156.160, 123.000],
  ["M9", 156.160, 125.000],
  ["M9", 156.160, 127.000],
  ["M9", 164.160, 153.000],
  ["M9", 164.160, 155.000],
  ["M9", 164.160, 157.000],
  ["M9", 164.160, 159.000],
  ["M9", 164.160, 161.000],
  ["M9", 164.160, 163.000],
  ["M9", 164.160, 165.000],
  ["M9", 164.160, 167.000],
  ["M9", 156.160, 153.000],
  ["M9", 156.160, 155.000],
  ["M9", 156.160, 157.000],
  ["M9", 156.160, 159.000],
  ["M9", 156.160, 161.000],
  ["M9", 156.160, 163.000],
  ["M9", 156.160, 165.000],
  ["M9", 156.160, 167.000],
  ["M9", 164.160, 193.000],
  ["M9", 164.160, 195.000],
  ["M9", 164.160, 197.000],
  ["M9", 164.160, 199.000],
  ["M9", 164.160, 201.000],
  ["M9", 164.160, 203.000],
  ["M9", 164.160, 205.000],
  ["M9", 164.160, 207.000],
  ["M9", 156.160, 193.000],
  ["M9", 156.160, 195.000],
  ["M9", 156.160, 197.000],
  ["M9", 156.160, 199.000],
  ["M9", 156.160, 201.000],
  ["M9", 156.160, 203.000],
  ["M9", 156.160, 205.000],
  ["M9", 156.160, 207.000],
  ["M9", 204.160, 33.000],
  ["M9", 204.160, 35.000],
  ["M9", 204.160, 37.000],
  ["M9", 204.160, 39.000],
  ["M9", 204.160, 41.000],
  ["M9", 204.160, 43.000],
  ["M9", 204.160, 45.000],
  ["M9", 204.160, 47.000],
  ["M9", 196.160, 33.000],
  ["M9", 196.160, 35.000],
  ["M9", 196.160, 37.000],
  ["M9", 196.160, 39.000],
  ["M9", 196.160, 41.000],
  ["M9", 196.160, 43.000],
  ["M9", 196.160, 45.000],
  ["M9", 196.160, 47.000],
  ["M9", 204.160, 73.000],
  ["M9", 204.160, 75.000],
  ["M9", 204.160, 77.000],
  ["M9", 204.160, 79.000],
  ["M9", 204.160, 81.000],
  ["M9", 204.160, 83.000],
  ["M9", 204.160, 85.000],
  ["M9", 204.160, 87.000],
  ["M9", 196.160, 73.000],
  ["M9", 196.160, 75.000],
  ["M9", 196.160, 77.000],
  ["M9", 196.160, 79.000],
  ["M9", 196.160, 81.000],
  ["M9", 196.160, 83.000],
  ["M9", 196.160, 85.000],
  ["M9", 196.160, 87.000],
  ["M9", 204.160, 113.000],
  ["M9", 204.160, 115.000],
  ["M9", 204.160, 117.000],
  ["M9", 204.160, 119.000],
  ["M9", 204.160, 121.000],
  ["M9", 204.160, 123.000],
  ["M9", 204.160, 125.000],
  ["M9", 204.160, 127.000],
  ["M9", 196.160, 113.000],
  ["M9", 196.160, 115.000],
  ["M9", 196.160, 117.000],
  ["M9", 196.160, 119.000],
  ["M9", 196.160, 121.000],
  ["M9", 196.160, 123.000],
  ["M9", 196.160, 125.000],
  ["M9", 196.160, 127.000],
  ["M9", 204.160, 153.000],
  ["M9", 204.160, 155.000],
  ["M9", 204.160, 157.000],
  ["M9", 204.160, 159.000],
  ["M9", 204.160, 161.000],
  ["M9", 204.160, 163.000],
  ["M9", 204.160, 165.000],
  ["M9", 204.160, 167.000],
  ["M9", 196.160, 153.000],
  ["M9", 196.160, 155.000],
  ["M9", 196.160, 157.000],
  ["M9", 196.160, 159.000],
  ["M9", 196.160, 161.000],
  ["M9", 196.160, 163.000],
  ["M9", 196.160, 165.000],
  ["M9", 196.160, 167.000],
  ["M9", 204.160, 193.000],
  ["M9", 204.160, 195.000],
  ["M9", 204.160, 197.000],
  ["M9", 204.160, 199.000],
  ["M9", 204.160, 201.000],
  ["M9", 204.160, 203.000],
  ["M9", 204.160, 205.000],
  ["M9", 204.160, 207.000],
  ["M9", 196.160, 193.000],
  ["M9", 196.160, 195.000],
  ["M9", 196.160, 197.000],
  ["M9", 196.160, 199.000],
  ["M9", 196.160, 201.000],
  ["M9", 196.160, 203.000],
  ["M9", 196.160, 205.000],
  ["M9", 196.160, 207.000],
  ["M9", 244.160, 33.000],
  ["M9", 244.160, 35.000],
  ["M9", 244.160, 37.000],
  ["M9", 244.160, 39.000],
  ["M9", 244.160, 41.000],
  ["M9", 244.160, 43.000],
  ["M9", 244.160, 45.000],
  ["M9", 244.160, 47.000],
  ["M9", 236.160, 33.000],
  ["M9", 236.160, 35.000],
  ["M9", 236.160, 37.000],
  ["M9", 236.160, 39.000],
  ["M9", 236.160, 41.000],
  ["M9", 236.160, 43.000],
  ["M9", 236.160, 45.000],
  ["M9", 236.160, 47.000],
  ["M9", 244.160, 73.000],
  ["M9", 244.160, 75.000],
  ["M9", 244.160, 77.000],
  ["M9", 244.160, 79.000],
  ["M9", 244.160, 81.000],
  ["M9", 244.160, 83.000],
  ["M9", 244.160, 85.000],
  ["M9", 244.160, 87.000],
  ["M9", 236.160, 73.000],
  ["M9", 236.160, 75.000],
  ["M9", 236.160, 77.000],
  ["M9", 236.160, 79.000],
  ["M9", 236.160, 81.000],
  ["M9", 236.160, 83.000],
  ["M9", 236.160, 85.000],
  ["M9", 236.160, 87.000],
  ["M9", 244.160, 113.000],
  ["M9", 244.160, 115.000],
  ["M9", 244.160, 117.000],
  ["M9", 244.160, 119.000],
  ["M9", 244.160, 121.000],
  ["M9", 244.160, 123.000],
  ["M9", 244.160, 125.000],
  ["M9", 244.160, 127.000],
  ["M9", 236.160, 113.000],
  ["M9", 236.160, 115.000],
  ["M9", 236.160, 117.000],
  ["M9", 236.160, 119.000],
  ["M9", 236.160, 121.000],
  ["M9", 236.160, 123.000],
  ["M9", 236.160, 125.000],
  ["M9", 236.160, 127.000],
  ["M9", 244.160, 153.000],
  ["M9", 244.160, 155.000],
  ["M9", 244.160, 157.000],
  ["M9", 244.160, 159.000],
  ["M9", 244.160, 161.000],
  ["M9", 244.160, 163.000],
  ["M9", 244.160, 165.000],
  ["M9", 244.160, 167.000],
  ["M9", 236.160, 153.000],
  ["M9", 236.160, 155.000],
  ["M9", 236.160, 157.000],
  ["M9", 236.160, 159.000],
  ["M9", 236.160, 161.000],
  ["M9", 236.160, 163.000],
  ["M9", 236.160, 165.000],
  ["M9", 236.160, 167.000],
  ["M9", 244.160, 193.000],
  ["M9", 244.160, 195.000],
  ["M9", 244.160, 197.000],
  ["M9", 244.160, 199.000],
  ["M9", 244.160, 201.000],
  ["M9", 244.160, 203.000],
  ["M9", 244.160, 205.000],
  ["M9", 244.160, 207.000],
  ["M9", 236.160, 193.000],
  ["M9", 236.160, 195.000],
  ["M9", 236.160, 197.000],
  ["M9", 236.160, 199.000],
  ["M9", 236.160, 201.000],
  ["M9", 236.160, 203.000],
  ["M9", 236.160, 205.000],
  ["M9", 236.160, 207.000],
  ["M9", 284.160, 33.000],
  ["M9", 284.160, 35.000],
  ["M9", 284.160, 37.000],
  ["M9", 284.160, 39.000],
  ["M9", 284.160, 41.000],
  ["M9", 284.160, 43.000],
  ["M9", 284.160, 45.000],
  ["M9", 284.160, 47.000],
  ["M9", 276.160, 33.000],
  ["M9", 276.160, 35.000],
  ["M9", 276.160, 37.000],
  ["M9", 276.160, 39.000],
  ["M9", 276.160, 41.000],
  ["M9", 276.160, 43.000],
  ["M9", 276.160, 45.000],
  ["M9", 276.160, 47.000],
  ["M9", 284.160, 73.000],
  ["M9", 284.160, 75.000],
  ["M9", 284.160, 77.000],
  ["M9", 284.160, 79.000],
  ["M9", 284.160, 81.000],
  ["M9", 284.160, 83.000],
  ["M9", 284.160, 85.000],
  ["M9", 284.160, 87.000],
  ["M9", 276.160, 73.000],
  ["M9", 276.160, 75.000],
  ["M9", 276.160, 77.000],
  ["M9", 276.160, 79.000],
  ["M9", 276.160, 81.000],
  ["M9", 276.160, 83.000],
  ["M9", 276.160, 85.000],
  ["M9", 276.160, 87.000],
  ["M9", 284.160, 113.000],
  ["M9", 284.160, 115.000],
  ["M9", 284.160, 117.000],
  ["M9", 284.160, 119.000],
  ["M9", 284.160, 121.000],
  ["M9", 284.160, 123.000],
  ["M9", 284.160, 125.000],
  ["M9", 284.160, 127.000],
  ["M9", 276.160, 113.000],
  ["M9", 276.160, 115.000],
  ["M9", 276.160, 117.000],
  ["M9", 276.160, 119.000],
  ["M9", 276.160, 121.000],
  ["M9", 276.160, 123.000],
  ["M9", 276.160, 125.000],
  ["M9", 276.160, 127.000],
  ["M9", 284.160, 153.000],
  ["M9", 284.160, 155.000],
  ["M9", 284.160, 157.000],
  ["M9", 284.160, 159.000],
  ["M9", 284.160, 161.000],
  ["M9", 284.160, 163.000],
  ["M9", 284.160, 165.000],
  ["M9", 284.160, 167.000],
  ["M9", 276.160, 153.000],
  ["M9", 276.160, 155.000],
  ["M9", 276.160, 157.000],
  ["M9", 276.160, 159.000],
  ["M9", 276.160, 161.000],
  ["M9", 276.160, 163.000],
  ["M9", 276.160, 165.000],
  ["M9", 276.160, 167.000],
  ["M9", 284.160, 193.000],
  ["M9", 284.160, 195.000],
  ["M9", 284.160, 197.000],
  ["M9", 284.160, 199.000],
  ["M9", 284.160, 201.000],
  ["M9", 284.160, 203.000],
  ["M9", 284.160, 205.000],
  ["M9", 284.160, 207.000],
  ["M9", 276.160, 193.000],
  ["M9", 276.160, 195.000],
  ["M9", 276.160, 197.000],
  ["M9", 276.160, 199.000],
  ["M9", 276.160, 201.000],
  ["M9", 276.160, 203.000],
  ["M9", 276.160, 205.000],
  ["M9", 276.160, 207.000],
  ["M9", 324.160, 33.000],
  ["M9", 324.160, 35.000],
  ["M9", 324.160, 37.000],
  ["M9", 324.160, 39.000],
  ["M9", 324.160, 41.000],
  ["M9", 324.160, 43.000],
  ["M9", 324.160, 45.000],
  ["M9", 324.160, 47.000],
  ["M9", 316.160, 33.000],
  ["M9", 316.160, 35.000],
  ["M9", 316.160, 37.000],
  ["M9", 316.160, 39.000],
  ["M9", 316.160, 41.000],
  ["M9", 316.160, 43.000],
  ["M9", 316.160, 45.000],
  ["M9", 316.160, 47.000],
  ["M9", 324.160, 73.000],
  ["M9", 324.160, 75.000],
  ["M9", 324.160, 77.000],
  ["M9", 324.160, 79.000],
  ["M9", 324.160, 81.000],
  ["M9", 324.160, 83.000],
  ["M9", 324.160, 85.000],
  ["M9", 324.160, 87.000],
  ["M9", 316.160, 73.000],
  ["M9", 316.160, 75.000],
  ["M9", 316.160, 77.000],
  ["M9", 316.160, 79.000],
  ["M9", 316.160, 81.000],
  ["M9", 316.160, 83.000],
  ["M9", 316.160, 85.000],
  ["M9", 316.160, 87.000],
  ["M9", 324.160, 113.000],
  ["M9", 324.160, 115.000],
  ["M9", 324.160, 117.000],
  ["M9", 324.160, 119.000],
  ["M9", 324.160, 121.000],
  ["M9", 324.160, 123.000],
  ["M9", 324.160, 125.000],
  ["M9", 324.160, 127.000],
  ["M9", 316.160, 113.000],
  ["M9", 316.160, 115.000],
  ["M9", 316.160, 117.000],
  ["M9", 316.160, 119.000],
  ["M9", 316.160, 121.000],
  ["M9", 316.160, 123.000],
  ["M9", 316.160, 125.000],
  ["M9", 316.160, 127.000],
  ["M9", 324.160, 153.000],
  ["M9", 324.160, 155.000],
  ["M9", 324.160, 157.000],
  ["M9", 324.160, 159.000],
  ["M9", 324.160, 161.000],
  ["M9", 324.160, 163.000],
  ["M9", 324.160, 165.000],
  ["M9", 324.160, 167.000],
  ["M9", 316.160, 153.000],
  ["M9", 316.160, 155.000],
  ["M9", 316.160, 157.000],
  ["M9", 316.160, 159.000],
  ["M9", 316.160, 161.000],
  ["M9", 316.160, 163.000],
  ["M9", 316.160, 165.000],
  ["M9", 316.160, 167.000],
  ["M9", 324.160, 193.000],
  ["M9", 324.160, 195.000],
  ["M9", 324.160, 197.000],
  ["M9", 324.160, 199.000],
  ["M9", 324.160, 201.000],
  ["M9", 324.160, 203.000],
  ["M9", 324.160, 205.000],
  ["M9", 324.160, 207.000],
  ["M9", 316.160, 193.000],
  ["M9", 316.160, 195.000],
  ["M9", 316.160, 197.000],
  ["M9", 316.160, 199.000],
  ["M9", 316.160, 201.000],
  ["M9", 316.160, 203.000],
  ["M9", 316.160, 205.000],
  ["M9", 316.160, 207.000],
]
