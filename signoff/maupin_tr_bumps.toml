# feed points written by flow/top/bumps.tcl from the power grid
[power]
sources.VDD = [
  ["M9", 15.080, 8.140],
  ["M9", 15.080, 12.140],
  ["M9", 15.080, 16.140],
  ["M9", 15.080, 20.140],
  ["M9", 7.080, 8.140],
  ["M9", 7.080, 12.140],
  ["M9", 7.080, 16.140],
  ["M9", 7.080, 20.140],
  ["M9", 15.080, 58.140],
  ["M9", 15.080, 62.140],
  ["M9", 15.080, 66.140],
  ["M9", 15.080, 70.140],
  ["M9", 7.080, 58.140],
  ["M9", 7.080, 62.140],
  ["M9", 7.080, 66.140],
  ["M9", 7.080, 70.140],
  ["M9", 15.080, 108.140],
  ["M9", 15.080, 112.140],
  ["M9", 15.080, 116.140],
  ["M9", 15.080, 120.140],
  ["M9", 7.080, 108.140],
  ["M9", 7.080, 112.140],
  ["M9", 7.080, 116.140],
  ["M9", 7.080, 120.140],
  ["M9", 15.080, 158.140],
  ["M9", 15.080, 162.140],
  ["M9", 15.080, 166.140],
  ["M9", 15.080, 170.140],
  ["M9", 7.080, 158.140],
  ["M9", 7.080, 162.140],
  ["M9", 7.080, 166.140],
  ["M9", 7.080, 170.140],
  ["M9", 15.080, 208.140],
  ["M9", 15.080, 212.140],
  ["M9", 15.080, 216.140],
  ["M9", 15.080, 220.140],
  ["M9", 7.080, 208.140],
  ["M9", 7.080, 212.140],
  ["M9", 7.080, 216.140],
  ["M9", 7.080, 220.140],
  ["M9", 15.080, 258.140],
  ["M9", 15.080, 262.140],
  ["M9", 15.080, 266.140],
  ["M9", 15.080, 270.140],
  ["M9", 7.080, 258.140],
  ["M9", 7.080, 262.140],
  ["M9", 7.080, 266.140],
  ["M9", 7.080, 270.140],
  ["M9", 15.080, 308.140],
  ["M9", 15.080, 312.140],
  ["M9", 15.080, 316.140],
  ["M9", 15.080, 320.140],
  ["M9", 7.080, 308.140],
  ["M9", 7.080, 312.140],
  ["M9", 7.080, 316.140],
  ["M9", 7.080, 320.140],
  ["M9", 15.080, 358.140],
  ["M9", 15.080, 362.140],
  ["M9", 15.080, 366.140],
  ["M9", 15.080, 370.140],
  ["M9", 7.080, 358.140],
  ["M9", 7.080, 362.140],
  ["M9", 7.080, 366.140],
  ["M9", 7.080, 370.140],
  ["M9", 15.080, 408.140],
  ["M9", 15.080, 412.140],
  ["M9", 15.080, 416.140],
  ["M9", 15.080, 420.140],
  ["M9", 7.080, 408.140],
  ["M9", 7.080, 412.140],
  ["M9", 7.080, 416.140],
  ["M9", 7.080, 420.140],
  ["M9", 15.080, 458.140],
  ["M9", 15.080, 462.140],
  ["M9", 15.080, 466.140],
  ["M9", 15.080, 470.140],
  ["M9", 7.080, 458.140],
  ["M9", 7.080, 462.140],
  ["M9", 7.080, 466.140],
  ["M9", 7.080, 470.140],
  ["M9", 71.080, 8.140],
  ["M9", 71.080, 12.140],
  ["M9", 71.080, 16.140],
  ["M9", 71.080, 20.140],
  ["M9", 63.080, 8.140],
  ["M9", 63.080, 12.140],
  ["M9", 63.080, 16.140],
  ["M9", 63.080, 20.140],
  ["M9", 71.080, 58.140],
  ["M9", 71.080, 62.140],
  ["M9", 71.080, 66.140],
  ["M9", 71.080, 70.140],
  ["M9", 63.080, 58.140],
  ["M9", 63.080, 62.140],
  ["M9", 63.080, 66.140],
  ["M9", 63.080, 70.140],
  ["M9", 71.080, 108.140],
  ["M9", 71.080, 112.140],
  ["M9", 71.080, 116.140],
  ["M9", 71.080, 120.140],
  ["M9", 63.080, 108.140],
  ["M9", 63.080, 112.140],
  ["M9", 63.080, 116.140],
  ["M9", 63.080, 120.140],
  ["M9", 71.080, 158.140],
  ["M9", 71.080, 162.140],
  ["M9", 71.080, 166.140],
  ["M9", 71.080, 170.140],
  ["M9", 63.080, 158.140],
  ["M9", 63.080, 162.140],
  ["M9", 63.080, 166.140],
  ["M9", 63.080, 170.140],
  ["M9", 71.080, 208.140],
  ["M9", 71.080, 212.140],
  ["M9", 71.080, 216.140],
  ["M9", 71.080, 220.140],
  ["M9", 63.080, 208.140],
  ["M9", 63.080, 212.140],
  ["M9", 63.080, 216.140],
  ["M9", 63.080, 220.140],
  ["M9", 71.080, 258.140],
  ["M9", 71.080, 262.140],
  ["M9", 71.080, 266.140],
  ["M9", 71.080, 270.140],
  ["M9", 63.080, 258.140],
  ["M9", 63.080, 262.140],
  ["M9", 63.080, 266.140],
  ["M9", 63.080, 270.140],
  ["M9", 71.080, 308.140],
  ["M9", 71.080, 312.140],
  ["M9", 71.080, 316.140],
  ["M9", 71.080, 320.140],
  ["M9", 63.080, 308.140],
  ["M9", 63.080, 312.140],
  ["M9", 63.080, 316.140],
  ["M9", 63.080, 320.140],
  ["M9", 71.080, 358.140],
  ["M9", 71.080, 362.140],
  ["M9", 71.080, 366.140],
  ["M9", 71.080, 370.140],
  ["M9", 63.080, 358.140],
  ["M9", 63.080, 362.140],
  ["M9", 63.080, 366.140],
  ["M9", 63.080, 370.140],
  ["M9", 71.080, 408.140],
  ["M9", 71.080, 412.140],
  ["M9", 71.080, 416.140],
  ["M9", 71.080, 420.140],
  ["M9", 63.080, 408.140],
  ["M9", 63.080, 412.140],
  ["M9", 63.080, 416.140],
  ["M9", 63.080, 420.140],
  ["M9", 71.080, 458.140],
  ["M9", 71.080, 462.140],
  ["M9", 71.080, 466.140],
  ["M9", 71.080, 470.140],
  ["M9", 63.080, 458.140],
  ["M9", 63.080, 462.140],
  ["M9", 63.080, 466.140],
  ["M9", 63.080, 470.140],
  ["M9", 119.080, 8.140],
  ["M9", 119.080, 12.140],
  ["M9", 119.080, 16.140],
  ["M9", 119.080, 20.140],
  ["M9", 111.080, 8.140],
  ["M9", 111.080, 12.140],
  ["M9", 111.080, 16.140],
  ["M9", 111.080, 20.140],
  ["M9", 119.080, 58.140],
  ["M9", 119.080, 62.140],
  ["M9", 119.080, 66.140],
  ["M9", 119.080, 70.140],
  ["M9", 111.080, 58.140],
  ["M9", 111.080, 62.140],
  ["M9", 111.080, 66.140],
  ["M9", 111.080, 70.140],
  ["M9", 119.080, 108.140],
  ["M9", 119.080, 112.140],
  ["M9", 119.080, 116.140],
  ["M9", 119.080, 120.140],
  ["M9", 111.080, 108.140],
  ["M9", 111.080, 112.140],
  ["M9", 111.080, 116.140],
  ["M9", 111.080, 120.140],
  ["M9", 119.080, 158.140],
  ["M9", 119.080, 162.140],
  ["M9", 119.080, 166.140],
  ["M9", 119.080, 170.140],
  ["M9", 111.080, 158.140],
  ["M9", 111.080, 162.140],
  ["M9", 111.080, 166.140],
  ["M9", 111.080, 170.140],
  ["M9", 119.080, 208.140],
  ["M9", 119.080, 212.140],
  ["M9", 119.080, 216.140],
  ["M9", 119.080, 220.140],
  ["M9", 111.080, 208.140],
  ["M9", 111.080, 212.140],
  ["M9", 111.080, 216.140],
  ["M9", 111.080, 220.140],
  ["M9", 119.080, 258.140],
  ["M9", 119.080, 262.140],
  ["M9", 119.080, 266.140],
  ["M9", 119.080, 270.140],
  ["M9", 111.080, 258.140],
  ["M9", 111.080, 262.140],
  ["M9", 111.080, 266.140],
  ["M9", 111.080, 270.140],
  ["M9", 119.080, 308.140],
  ["M9", 119.080, 312.140],
  ["M9", 119.080, 316.140],
  ["M9", 119.080, 320.140],
  ["M9", 111.080, 308.140],
  ["M9", 111.080, 312.140],
  ["M9", 111.080, 316.140],
  ["M9", 111.080, 320.140],
  ["M9", 119.080, 358.140],
  ["M9", 119.080, 362.140],
  ["M9", 119.080, 366.140],
  ["M9", 119.080, 370.140],
  ["M9", 111.080, 358.140],
  ["M9", 111.080, 362.140],
  ["M9", 111.080, 366.140],
  ["M9", 111.080, 370.140],
  ["M9", 119.080, 408.140],
  ["M9", 119.080, 412.140],
  ["M9", 119.080, 416.140],
  ["M9", 119.080, 420.140],
  ["M9", 111.080, 408.140],
  ["M9", 111.080, 412.140],
  ["M9", 111.080, 416.140],
  ["M9", 111.080, 420.140],
  ["M9", 119.080, 458.140],
  ["M9", 119.080, 462.140],
  ["M9", 119.080, 466.140],
  ["M9", 119.080, 470.140],
  ["M9", 111.080, 458.140],
  ["M9", 111.080, 462.140],
  ["M9", 111.080, 466.140],
  ["M9", 111.080, 470.140],
  ["M9", 167.080, 8.140],
  ["M9", 167.080, 12.140],
  ["M9", 167.080, 16.140],
  ["M9", 167.080, 20.140],
  ["M9", 159.080, 8.140],
  ["M9", 159.080, 12.140],
  ["M9", 159.080, 16.140],
  ["M9", 159.080, 20.140],
  ["M9", 167.080, 58.140],
  ["M9", 167.080, 62.140],
  ["M9", 167.080, 66.140],
  ["M9", 167.080, 70.140],
  ["M9", 159.080, 58.140],
  ["M9", 159.080, 62.140],
  ["M9", 159.080, 66.140],
  ["M9", 159.080, 70.140],
  ["M9", 167.080, 108.140],
  ["M9", 167.080, 112.140],
  ["M9", 167.080, 116.140],
  ["M9", 167.080, 120.140],
  ["M9", 159.080, 108.140],
  ["M9", 159.080, 112.140],
  ["M9", 159.080, 116.140],
  ["M9", 159.080, 120.140],
  ["M9", 167.080, 158.140],
  ["M9", 167.080, 162.140],
  ["M9", 167.080, 166.140],
  ["M9", 167.080, 170.140],
  ["M9", 159.080, 158.140],
  ["M9", 159.080, 162.140],
  ["M9", 159.080, 166.140],
  ["M9", 159.080, 170.140],
  ["M9", 167.080, 208.140],
  ["M9", 167.080, 212.140],
  ["M9", 167.080, 216.140],
  ["M9", 167.080, 220.140],
  ["M9", 159.080, 208.140],
  ["M9", 159.080, 212.140],
  ["M9", 159.080, 216.140],
  ["M9", 159.080, 220.140],
  ["M9", 167.080, 258.140],
  ["M9", 167.080, 262.140],
  ["M9", 167.080, 266.140],
  ["M9", 167.080, 270.140],
  ["M9", 159.080, 258.140],
  ["M9", 159.080, 262.140],
  ["M9", 159.080, 266.140],
  ["M9", 159.080, 270.140],
  ["M9", 167.080, 308.140],
  ["M9", 167.080, 312.140],
  ["M9", 167.080, 316.140],
  ["M9", 167.080, 320.140],
  ["M9", 159.080, 308.140],
  ["M9", 159.080, 312.140],
  ["M9", 159.080, 316.140],
  ["M9", 159.080, 320.140],
  ["M9", 167.080, 358.140],
  ["M9", 167.080, 362.140],
  ["M9", 167.080, 366.140],
  ["M9", 167.080, 370.140],
  ["M9", 159.080, 358.140],
  ["M9", 159.080, 362.140],
  ["M9", 159.080, 366.140],
  ["M9", 159.080, 370.140],
  ["M9", 167.080, 408.140],
  ["M9", 167.080, 412.140],
  ["M9", 167.080, 416.140],
  ["M9", 167.080, 420.140],
  ["M9", 159.080, 408.140],
  ["M9", 159.080, 412.140],
  ["M9", 159.080, 416.140],
  ["M9", 159.080, 420.140],
  ["M9", 167.080, 458.140],
  ["M9", 167.080, 462.140],
  ["M9", 167.080, 466.140],
  ["M9", 167.080, 470.140],
  ["M9", 159.080, 458.140],
  ["M9", 159.080, 462.140],
  ["M9", 159.080, 466.140],
  ["M9", 159.080, 470.140],
  ["M9", 215.080, 8.140],
  ["M9", 215.080, 12.140],
  ["M9", 215.080, 16.140],
  ["M9", 215.080, 20.140],
  ["M9", 207.080, 8.140],
  ["M9", 207.080, 12.140],
  ["M9", 207.080, 16.140],
  ["M9", 207.080, 20.140],
  ["M9", 215.080, 58.140],
  ["M9", 215.080, 62.140],
  ["M9", 215.080, 66.140],
  ["M9", 215.080, 70.140],
  ["M9", 207.080, 58.140],
  ["M9", 207.080, 62.140],
  ["M9", 207.080, 66.140],
  ["M9", 207.080, 70.140],
  ["M9", 215.080, 108.140],
  ["M9", 215.080, 112.140],
  ["M9", 215.080, 116.140],
  ["M9", 215.080, 120.140],
  ["M9", 207.080, 108.140],
  ["M9", 207.080, 112.140],
  ["M9", 207.080, 116.140],
  ["M9", 207.080, 120.140],
  ["M9", 215.080, 158.140],
  ["M9", 215.080, 162.140],
  ["M9", 215.080, 166.140],
  ["M9", 215.080, 170.140],
  ["M9", 207.080, 158.140],
  ["M9", 207.080, 162.140],
  ["M9", 207.080, 166.140],
  ["M9", 207.080, 170.140],
  ["M9", 215.080, 208.140],
  ["M9", 215.080, 212.140],
  ["M9", 215.080, 216.140],
  ["M9", 215.080, 220.140],
  ["M9", 207.080, 208.140],
  ["M9", 207.080, 212.140],
  ["M9", 207.080, 216.140],
  ["M9", 207.080, 220.140],
  ["M9", 215.080, 258.140],
  ["M9", 215.080, 262.140],
  ["M9", 215.080, 266.140],
  ["M9", 215.080, 270.140],
  ["M9", 207.080, 258.140],
  ["M9", 207.080, 262.140],
  ["M9", 207.080, 266.140],
  ["M9", 207.080, 270.140],
  ["M9", 215.080, 308.140],
  ["M9", 215.080, 312.140],
  ["M9", 215.080, 316.140],
  ["M9", 215.080, 320.140],
  ["M9", 207.080, 308.140],
  ["M9", 207.080, 312.140],
  ["M9", 207.080, 316.140],
  ["M9", 207.080, 320.140],
  ["M9", 215.080, 358.140],
  ["M9", 215.080, 362.140],
  ["M9", 215.080, 366.140],
  ["M9", 215.080, 370.140],
  ["M9", 207.080, 358.140],
  ["M9", 207.080, 362.140],
  ["M9", 207.080, 366.140],
  ["M9", 207.080, 370.140],
  ["M9", 215.080, 408.140],
  ["M9", 215.080, 412.140],
  ["M9", 215.080, 416.140],
  ["M9", 215.080, 420.140],
  ["M9", 207.080, 408.140],
  ["M9", 207.080, 412.140],
  ["M9", 207.080, 416.140],
  ["M9", 207.080, 420.140],
  ["M9", 215.080, 458.140],
  ["M9", 215.080, 462.140],
  ["M9", 215.080, 466.140],
  ["M9", 215.080, 470.140],
  ["M9", 207.080, 458.140],
  ["M9", 207.080, 462.140],
  ["M9", 207.080, 466.140],
  ["M9", 207.080, 470.140],
  ["M9", 271.080, 8.140],
  ["M9", 271.080, 12.140],
  ["M9", 271.080, 16.140],
  ["M9", 271.080, 20.140],
  ["M9", 263.080, 8.140],
  ["M9", 263.080, 12.140],
  ["M9", 263.080, 16.140],
  ["M9", 263.080, 20.140],
  ["M9", 271.080, 58.140],
  ["M9", 271.080, 62.140],
  ["M9", 271.080, 66.140],
  ["M9", 271.080, 70.140],
  ["M9", 263.080, 58.140],
  ["M9", 263.080, 62.140],
  ["M9", 263.080, 66.140],
  ["M9", 263.080, 70.140],
  ["M9", 271.080, 108.140],
  ["M9", 271.080, 112.140],
  ["M9", 271.080, 116.140],
  ["M9", 271.080, 120.140],
  ["M9", 263.080, 108.140],
  ["M9", 263.080, 112.140],
  ["M9", 263.080, 116.140],
  ["M9", 263.080, 120.140],
  ["M9", 271.080, 158.140],
  ["M9", 271.080, 162.140],
  ["M9", 271.080, 166.140],
  ["M9", 271.080, 170.140],
  ["M9", 263.080, 158.140],
  ["M9", 263.080, 162.140],
  ["M9", 263.080, 166.140],
  ["M9", 263.080, 170.140],
  ["M9", 271.080, 208.140],
  ["M9", 271.080, 212.140],
  ["M9", 271.080, 216.140],
  ["M9", 271.080, 220.140],
  ["M9", 263.080, 208.140],
  ["M9", 263.080, 212.140],
  ["M9", 263.080, 216.140],
  ["M9", 263.080, 220.140],
  ["M9", 271.080, 258.140],
  ["M9", 271.080, 262.140],
  ["M9", 271.080, 266.140],
  ["M9", 271.080, 270.140],
  ["M9", 263.080, 258.140],
  ["M9", 263.080, 262.140],
  ["M9", 263.080, 266.140],
  ["M9", 263.080, 270.140],
  ["M9", 271.080, 308.140],
  ["M9", 271.080, 312.140],
  ["M9", 271.080, 316.140],
  ["M9", 271.080, 320.140],
  ["M9", 263.080, 308.140],
  ["M9", 263.080, 312.140],
  ["M9", 263.080, 316.140],
  ["M9", 263.080, 320.140],
  ["M9", 271.080, 358.140],
  ["M9", 271.080, 362.140],
  ["M9", 271.080, 366.140],
  ["M9", 271.080, 370.140],
  ["M9", 263.080, 358.140],
  ["M9", 263.080, 362.140],
  ["M9", 263.080, 366.140],
  ["M9", 263.080, 370.140],
  ["M9", 271.080, 408.140],
  ["M9", 271.080, 412.140],
  ["M9", 271.080, 416.140],
  ["M9", 271.080, 420.140],
  ["M9", 263.080, 408.140],
  ["M9", 263.080, 412.140],
  ["M9", 263.080, 416.140],
  ["M9", 263.080, 420.140],
  ["M9", 271.080, 458.140],
  ["M9", 271.080, 462.140],
  ["M9", 271.080, 466.140],
  ["M9", 271.080, 470.140],
  ["M9", 263.080, 458.140],
  ["M9", 263.080, 462.140],
  ["M9", 263.080, 466.140],
  ["M9", 263.080, 470.140],
  ["M9", 319.080, 8.140],
  ["M9", 319.080, 12.140],
  ["M9", 319.080, 16.140],
  ["M9", 319.080, 20.140],
  ["M9", 311.080, 8.140],
  ["M9", 311.080, 12.140],
  ["M9", 311.080, 16.140],
  ["M9", 311.080, 20.140],
  ["M9", 319.080, 58.140],
  ["M9", 319.080, 62.140],
  ["M9", 319.080, 66.140],
  ["M9", 319.080, 70.140],
  ["M9", 311.080, 58.140],
  ["M9", 311.080, 62.140],
  ["M9", 311.080, 66.140],
  ["M9", 311.080, 70.140],
  ["M9", 319.080, 108.140],
  ["M9", 319.080, 112.140],
  ["M9", 319.080, 116.140],
  ["M9", 319.080, 120.140],
  ["M9", 311.080, 108.140],
  ["M9", 311.080, 112.140],
  ["M9", 311.080, 116.140],
  ["M9", 311.080, 120.140],
  ["M9", 319.080, 158.140],
  ["M9", 319.080, 162.140],
  ["M9", 319.080, 166.140],
  ["M9", 319.080, 170.140],
  ["M9", 311.080, 158.140],
  ["M9", 311.080, 162.140],
  ["M9", 311.080, 166.140],
  ["M9", 311.080, 170.140],
  ["M9", 319.080, 208.140],
  ["M9", 319.080, 212.140],
  ["M9", 319.080, 216.140],
  ["M9", 319.080, 220.140],
  ["M9", 311.080, 208.140],
  ["M9", 311.080, 212.140],
  ["M9", 311.080, 216.140],
  ["M9", 311.080, 220.140],
  ["M9", 319.080, 258.140],
  ["M9", 319.080, 262.140],
  ["M9", 319.080, 266.140],
  ["M9", 319.080, 270.140],
  ["M9", 311.080, 258.140],
  ["M9", 311.080, 262.140],
  ["M9", 311.080, 266.140],
  ["M9", 311.080, 270.140],
  ["M9", 319.080, 308.140],
  ["M9", 319.080, 312.140],
  ["M9", 319.080, 316.140],
  ["M9", 319.080, 320.140],
  ["M9", 311.080, 308.140],
  ["M9", 311.080, 312.140],
  ["M9", 311.080, 316.140],
  ["M9", 311.080, 320.140],
  ["M9", 319.080, 358.140],
  ["M9", 319.080, 362.140],
  ["M9", 319.080, 366.140],
  ["M9", 319.080, 370.140],
  ["M9", 311.080, 358.140],
  ["M9", 311.080, 362.140],
  ["M9", 311.080, 366.140],
  ["M9", 311.080, 370.140],
  ["M9", 319.080, 408.140],
  ["M9", 319.080, 412.140],
  ["M9", 319.080, 416.140],
  ["M9", 319.080, 420.140],
  ["M9", 311.080, 408.140],
  ["M9", 311.080, 412.140],
  ["M9", 311.080, 416.140],
  ["M9", 311.080, 420.140],
  ["M9", 319.080, 458.140],
  ["M9", 319.080, 462.140],
  ["M9", 319.080, 466.140],
  ["M9", 319.080, 470.140],
  ["M9", 311.080, 458.140],
  ["M9", 311.080, 462.140],
  ["M9", 311.080, 466.140],
  ["M9", 311.080, 470.140],
  ["M9", 367.080, 8.140],
  ["M9", 367.080, 12.140],
  ["M9", 367.080, 16.140],
  ["M9", 367.080, 20.140],
  ["M9", 359.080, 8.140],
  ["M9", 359.080, 12.140],
  ["M9", 359.080, 16.140],
  ["M9", 359.080, 20.140],
  ["M9", 367.080, 58.140],
  ["M9", 367.080, 62.140],
  ["M9", 367.080, 66.140],
  ["M9", 367.080, 70.140],
  ["M9", 359.080, 58.140],
  ["M9", 359.080, 62.140],
  ["M9", 359.080, 66.140],
  ["M9", 359.080, 70.140],
  ["M9", 367.080, 108.140],
  ["M9", 367.080, 112.140],
  ["M9", 367.080, 116.140],
  ["M9", 367.080, 120.140],
  ["M9", 359.080, 108.140],
  ["M9", 359.080, 112.140],
  ["M9", 359.080, 116.140],
  ["M9", 359.080, 120.140],
  ["M9", 367.080, 158.140],
  ["M9", 367.080, 162.140],
  ["M9", 367.080, 166.140],
  ["M9", 367.080, 170.140],
  ["M9", 359.080, 158.140],
  ["M9", 359.080, 162.140],
  ["M9", 359.080, 166.140],
  ["M9", 359.080, 170.140],
  ["M9", 367.080, 208.140],
  ["M9", 367.080, 212.140],
  ["M9", 367.080, 216.140],
  ["M9", 367.080, 220.140],
  ["M9", 359.080, 208.140],
  ["M9", 359.080, 212.140],
  ["M9", 359.080, 216.140],
  ["M9", 359.080, 220.140],
  ["M9", 367.080, 258.140],
  ["M9", 367.080, 262.140],
  ["M9", 367.080, 266.140],
  ["M9", 367.080, 270.140],
  ["M9", 359.080, 258.140],
  ["M9", 359.080, 262.140],
  ["M9", 359.080, 266.140],
  ["M9", 359.080, 270.140],
  ["M9", 367.080, 308.140],
  ["M9", 367.080, 312.140],
  ["M9", 367.080, 316.140],
  ["M9", 367.080, 320.140],
  ["M9", 359.080, 308.140],
  ["M9", 359.080, 312.140],
  ["M9", 359.080, 316.140],
  ["M9", 359.080, 320.140],
  ["M9", 367.080, 358.140],
  ["M9", 367.080, 362.140],
  ["M9", 367.080, 366.140],
  ["M9", 367.080, 370.140],
  ["M9", 359.080, 358.140],
  ["M9", 359.080, 362.140],
  ["M9", 359.080, 366.140],
  ["M9", 359.080, 370.140],
  ["M9", 367.080, 408.140],
  ["M9", 367.080, 412.140],
  ["M9", 367.080, 416.140],
  ["M9", 367.080, 420.140],
  ["M9", 359.080, 408.140],
  ["M9", 359.080, 412.140],
  ["M9", 359.080, 416.140],
  ["M9", 359.080, 420.140],
  ["M9", 367.080, 458.140],
  ["M9", 367.080, 462.140],
  ["M9", 367.080, 466.140],
  ["M9", 367.080, 470.140],
  ["M9", 359.080, 458.140],
  ["M9", 359.080, 462.140],
  ["M9", 359.080, 466.140],
  ["M9", 359.080, 470.140],
  ["M9", 415.080, 8.140],
  ["M9", 415.080, 12.140],
  ["M9", 415.080, 16.140],
  ["M9", 415.080, 20.140],
  ["M9", 407.080, 8.140],
  ["M9", 407.080, 12.140],
  ["M9", 407.080, 16.140],
  ["M9", 407.080, 20.140],
  ["M9", 415.080, 58.140],
  ["M9", 415.080, 62.140],
  ["M9", 415.080, 66.140],
  ["M9", 415.080, 70.140],
  ["M9", 407.080, 58.140],
  ["M9", 407.080, 62.140],
  ["M9", 407.080, 66.140],
  ["M9", 407.080, 70.140],
  ["M9", 415.080, 108.140],
  ["M9", 415.080, 112.140],
  ["M9", 415.080, 116.140],
  ["M9", 415.080, 120.140],
  ["M9", 407.080, 108.140],
  ["M9", 407.080, 112.140],
  ["M9", 407.080, 116.140],
  ["M9", 407.080, 120.140],
  ["M9", 415.080, 158.140],
  ["M9", 415.080, 162.140],
  ["M9", 415.080, 166.140],
  ["M9", 415.080, 170.140],
  ["M9", 407.080, 158.140],
  ["M9", 407.080, 162.140],
  ["M9", 407.080, 166.140],
  ["M9", 407.080, 170.140],
  ["M9", 415.080, 208.140],
  ["M9", 415.080, 212.140],
  ["M9", 415.080, 216.140],
  ["M9", 415.080, 220.140],
  ["M9", 407.080, 208.140],
  ["M9", 407.080, 212.140],
  ["M9", 407.080, 216.140],
  ["M9", 407.080, 220.140],
  ["M9", 415.080, 258.140],
  ["M9", 415.080, 262.140],
  ["M9", 415.080, 266.140],
  ["M9", 415.080, 270.140],
  ["M9", 407.080, 258.140],
  ["M9", 407.080, 262.140],
  ["M9", 407.080, 266.140],
  ["M9", 407.080, 270.140],
  ["M9", 415.080, 308.140],
  ["M9", 415.080, 312.140],
  ["M9", 415.080, 316.140],
  ["M9", 415.080, 320.140],
  ["M9", 407.080, 308.140],
  ["M9", 407.080, 312.140],
  ["M9", 407.080, 316.140],
  ["M9", 407.080, 320.140],
  ["M9", 415.080, 358.140],
  ["M9", 415.080, 362.140],
  ["M9", 415.080, 366.140],
  ["M9", 415.080, 370.140],
  ["M9", 407.080, 358.140],
  ["M9", 407.080, 362.140],
  ["M9", 407.080, 366.140],
  ["M9", 407.080, 370.140],
  ["M9", 415.080, 408.140],
  ["M9", 415.080, 412.140],
  ["M9", 415.080, 416.140],
  ["M9", 415.080, 420.140],
  ["M9", 407.080, 408.140],
  ["M9", 407.080, 412.140],
  ["M9", 407.080, 416.140],
  ["M9", 407.080, 420.140],
  ["M9", 415.080, 458.140],
  ["M9", 415.080, 462.140],
  ["M9", 415.080, 466.140],
  ["M9", 415.080, 470.140],
  ["M9", 407.080, 458.140],
  ["M9", 407.080, 462.140],
  ["M9", 407.080, 466.140],
  ["M9", 407.080, 470.140],
  ["M9", 471.080, 8.140],
  ["M9", 471.080, 12.140],
  ["M9", 471.080, 16.140],
  ["M9", 471.080, 20.140],
  ["M9", 463.080, 8.140],
  ["M9", 463.080, 12.140],
  ["M9", 463.080, 16.140],
  ["M9", 463.080, 20.140],
  ["M9", 471.080, 58.140],
  ["M9", 471.080, 62.140],
  ["M9", 471.080, 66.140],
  ["M9", 471.080, 70.140],
  ["M9", 463.080, 58.140],
  ["M9", 463.080, 62.140],
  ["M9", 463.080, 66.140],
  ["M9", 463.080, 70.140],
  ["M9", 471.080, 108.140],
  ["M9", 471.080, 112.140],
  ["M9", 471.080, 116.140],
  ["M9", 471.080, 120.140],
  ["M9", 463.080, 108.140],
  ["M9", 463.080, 112.140],
  ["M9", 463.080, 116.140],
  ["M9", 463.080, 120.140],
  ["M9", 471.080, 158.140],
  ["M9", 471.080, 162.140],
  ["M9", 471.080, 166.140],
  ["M9", 471.080, 170.140],
  ["M9", 463.080, 158.140],
  ["M9", 463.080, 162.140],
  ["M9", 463.080, 166.140],
  ["M9", 463.080, 170.140],
  ["M9", 471.080, 208.140],
  ["M9", 471.080, 212.140],
  ["M9", 471.080, 216.140],
  ["M9", 471.080, 220.140],
  ["M9", 463.080, 208.140],
  ["M9", 463.080, 212.140],
  ["M9", 463.080, 216.140],
  ["M9", 463.080, 220.140],
  ["M9", 471.080, 258.140],
  ["M9", 471.080, 262.140],
  ["M9", 471.080, 266.140],
  ["M9", 471.080, 270.140],
  ["M9", 463.080, 258.140],
  ["M9", 463.080, 262.140],
  ["M9", 463.080, 266.140],
  ["M9", 463.080, 270.140],
  ["M9", 471.080, 308.140],
  ["M9", 471.080, 312.140],
  ["M9", 471.080, 316.140],
  ["M9", 471.080, 320.140],
  ["M9", 463.080, 308.140],
  ["M9", 463.080, 312.140],
  ["M9", 463.080, 316.140],
  ["M9", 463.080, 320.140],
  ["M9", 471.080, 358.140],
  ["M9", 471.080, 362.140],
  ["M9", 471.080, 366.140],
  ["M9", 471.080, 370.140],
  ["M9", 463.080, 358.140],
  ["M9", 463.080, 362.140],
  ["M9", 463.080, 366.140],
  ["M9", 463.080, 370.140],
  ["M9", 471.080, 408.140],
  ["M9", 471.080, 412.140],
  ["M9", 471.080, 416.140],
  ["M9", 471.080, 420.140],
  ["M9", 463.080, 408.140],
  ["M9", 463.080, 412.140],
  ["M9", 463.080, 416.140],
  ["M9", 463.080, 420.140],
  ["M9", 471.080, 458.140],
  ["M9", 471.080, 462.140],
  ["M9", 471.080, 466.140],
  ["M9", 471.080, 470.140],
  ["M9", 463.080, 458.140],
  ["M9", 463.080, 462.140],
  ["M9", 463.080, 466.140],
  ["M9", 463.080, 470.140],
]
sources.VSS = [
  ["M9", 43.080, 33.140],
  ["M9", 43.080, 37.140],
  ["M9", 43.080, 41.140],
  ["M9", 43.080, 45.140],
  ["M9", 35.080, 33.140],
  ["M9", 35.080, 37.140],
  ["M9", 35.080, 41.140],
  ["M9", 35.080, 45.140],
  ["M9", 43.080, 83.140],
  ["M9", 43.080, 87.140],
  ["M9", 43.080, 91.140],
  ["M9", 43.080, 95.140],
  ["M9", 35.080, 83.140],
  ["M9", 35.080, 87.140],
  ["M9", 35.080, 91.140],
  ["M9", 35.080, 95.140],
  ["M9", 43.080, 133.140],
  ["M9", 43.080, 137.140],
  ["M9", 43.080, 141.140],
  ["M9", 43.080, 145.140],
  ["M9", 35.080, 133.140],
  ["M9", 35.080, 137.140],
  ["M9", 35.080, 141.140],
  ["M9", 35.080, 145.140],
  ["M9", 43.080, 183.140],
  ["M9", 43.080, 187.140],
  ["M9", 43.080, 191.140],
  ["M9", 43.080, 195.140],
  ["M9", 35.080, 183.140],
  ["M9", 35.080, 187.140],
  ["M9", 35.080, 191.140],
  ["M9", 35.080, 195.140],
  ["M9", 43.080, 233.140],
  ["M9", 43.080, 237.140],
  ["M9", 43.080, 241.140],
  ["M9", 43.080, 245.140],
  ["M9", 35.080, 233.140],
  ["M9", 35.080, 237.140],
  ["M9", 35.080, 241.140],
  ["M9", 35.080, 245.140],
  ["M9", 43.080, 283.140],
  ["M9", 43.080, 287.140],
  ["M9", 43.080, 291.140],
  ["M9", 43.080, 295.140],
  ["M9", 35.080, 283.140],
  ["M9", 35.080, 287.140],
  ["M9", 35.080, 291.140],
  ["M9", 35.080, 295.140],
  ["M9", 43.080, 333.140],
  ["M9", 43.080, 337.140],
  ["M9", 43.080, 341.140],
  ["M9", 43.080, 345.140],
  ["M9", 35.080, 333.140],
  ["M9", 35.080, 337.140],
  ["M9", 35.080, 341.140],
  ["M9", 35.080, 345.140],
  ["M9", 43.080, 383.140],
  ["M9", 43.080, 387.140],
  ["M9", 43.080, 391.140],
  ["M9", 43.080, 395.140],
  ["M9", 35.080, 383.140],
  ["M9", 35.080, 387.140],
  ["M9", 35.080, 391.140],
  ["M9", 35.080, 395.140],
  ["M9", 43.080, 433.140],
  ["M9", 43.080, 437.140],
  ["M9", 43.080, 441.140],
  ["M9", 43.080, 445.140],
  ["M9", 35.080, 433.140],
  ["M9", 35.080, 437.140],
  ["M9", 35.080, 441.140],
  ["M9", 35.080, 445.140],
  ["M9", 43.080, 483.140],
  ["M9", 43.080, 487.140],
  ["M9", 43.080, 491.140],
  ["M9", 43.080, 495.140],
  ["M9", 35.080, 483.140],
  ["M9", 35.080, 487.140],
  ["M9", 35.080, 491.140],
  ["M9", 35.080, 495.140],
  ["M9", 91.080, 33.140],
  ["M9", 91.080, 37.140],
  ["M9", 91.080, 41.140],
  ["M9", 91.080, 45.140],
  ["M9", 83.080, 33.140],
  ["M9", 83.080, 37.140],
  ["M9", 83.080, 41.140],
  ["M9", 83.080, 45.140],
  ["M9", 91.080, 83.140],
  ["M9", 91.080, 87.140],
  ["M9", 91.080, 91.140],
  ["M9", 91.080, 95.140],
  ["M9", 83.080, 83.140],
  ["M9", 83.080, 87.140],
  ["M9", 83.080, 91.140],
  ["M9", 83.080, 95.140],
  ["M9", 91.080, 133.140],
  ["M9", 91.080, 137.140],
  ["M9", 91.080, 141.140],
  ["M9", 91.080, 145.140],
  ["M9", 83.080, 133.140],
  ["M9", 83.080, 137.140],
  ["M9", 83.080, 141.140],
  ["M9", 83.080, 145.140],
  ["M9", 91.080, 183.140],
  ["M9", 91.080, 187.140],
  ["M9", 91.080, 191.140],
  ["M9", 91.080, 195.140],
  ["M9", 83.080, 183.140],
  ["M9", 83.080, 187.140],
  ["M9", 83.080, 191.140],
  ["M9", 83.080, 195.140],
  ["M9", 91.080, 233.140],
  ["M9", 91.080, 237.140],
  ["M9", 91.080, 241.140],
  ["M9", 91.080, 245.140],
  ["M9", 83.080, 233.140],
  ["M9", 83.080, 237.140],
  ["M9", 83.080, 241.140],
  ["M9", 83.080, 245.140],
  ["M9", 91.080, 283.140],
  ["M9", 91.080, 287.140],
  ["M9", 91.080, 291.140],
  ["M9", 91.080, 295.140],
  ["M9", 83.080, 283.140],
  ["M9", 83.080, 287.140],
  ["M9", 83.080, 291.140],
  ["M9", 83.080, 295.140],
  ["M9", 91.080, 333.140],
  ["M9", 91.080, 337.140],
  ["M9", 91.080, 341.140],
  ["M9", 91.080, 345.140],
  ["M9", 83.080, 333.140],
  ["M9", 83.080, 337.140],
  ["M9", 83.080, 341.140],
  ["M9", 83.080, 345.140],
  ["M9", 91.080, 383.140],
  ["M9", 91.080, 387.140],
  ["M9", 91.080, 391.140],
  ["M9", 91.080, 395.140],
  ["M9", 83.080, 383.140],
  ["M9", 83.080, 387.140],
  ["M9", 83.080, 391.140],
  ["M9", 83.080, 395.140],
  ["M9", 91.080, 433.140],
  ["M9", 91.080, 437.140],
  ["M9", 91.080, 441.140],
  ["M9", 91.080, 445.140],
  ["M9", 83.080, 433.140],
  ["M9", 83.080, 437.140],
  ["M9", 83.080, 441.140],
  ["M9", 83.080, 445.140],
  ["M9", 91.080, 483.140],
  ["M9", 91.080, 487.140],
  ["M9", 91.080, 491.140],
  ["M9", 91.080, 495.140],
  ["M9", 83.080, 483.140],
  ["M9", 83.080, 487.140],
  ["M9", 83.080, 491.140],
  ["M9", 83.080, 495.140],
  ["M9", 147.080, 33.140],
  ["M9", 147.080, 37.140],
  ["M9", 147.080, 41.140],
  ["M9", 147.080, 45.140],
  ["M9", 139.080, 33.140],
  ["M9", 139.080, 37.140],
  ["M9", 139.080, 41.140],
  ["M9", 139.080, 45.140],
  ["M9", 147.080, 83.140],
  ["M9", 147.080, 87.140],
  ["M9", 147.080, 91.140],
  ["M9", 147.080, 95.140],
  ["M9", 139.080, 83.140],
  ["M9", 139.080, 87.140],
  ["M9", 139.080, 91.140],
  ["M9", 139.080, 95.140],
  ["M9", 147.080, 133.140],
  ["M9", 147.080, 137.140],
  ["M9", 147.080, 141.140],
  ["M9", 147.080, 145.140],
  ["M9", 139.080, 133.140],
  ["M9", 139.080, 137.140],
  ["M9", 139.080, 141.140],
  ["M9", 139.080, 145.140],
  ["M9", 147.080, 183.140],
  ["M9", 147.080, 187.140],
  ["M9", 147.080, 191.140],
  ["M9", 147.080, 195.140],
  ["M9", 139.080, 183.140],
  ["M9", 139.080, 187.140],
  ["M9", 139.080, 191.140],
  ["M9", 139.080, 195.140],
  ["M9", 147.080, 233.140],
  ["M9", 147.080, 237.140],
  ["M9", 147.080, 241.140],
  ["M9", 147.080, 245.140],
  ["M9", 139.080, 233.140],
  ["M9", 139.080, 237.140],
  ["M9", 139.080, 241.140],
  ["M9", 139.080, 245.140],
  ["M9", 147.080, 283.140],
  ["M9", 147.080, 287.140],
  ["M9", 147.080, 291.140],
  ["M9", 147.080, 295.140],
  ["M9", 139.080, 283.140],
  ["M9", 139.080, 287.140],
  ["M9", 139.080, 291.140],
  ["M9", 139.080, 295.140],
  ["M9", 147.080, 333.140],
  ["M9", 147.080, 337.140],
  ["M9", 147.080, 341.140],
  ["M9", 147.080, 345.140],
  ["M9", 139.080, 333.140],
  ["M9", 139.080, 337.140],
  ["M9", 139.080, 341.140],
  ["M9", 139.080, 345.140],
  ["M9", 147.080, 383.140],
  ["M9", 147.080, 387.140],
  ["M9", 147.080, 391.140],
  ["M9", 147.080, 395.140],
  ["M9", 139.080, 383.140],
  ["M9", 139.080, 387.140],
  ["M9", 139.080, 391.140],
  ["M9", 139.080, 395.140],
  ["M9", 147.080, 433.140],
  ["M9", 147.080, 437.140],
  ["M9", 147.080, 441.140],
  ["M9", 147.080, 445.140],
  ["M9", 139.080, 433.140],
  ["M9", 139.080, 437.140],
  ["M9", 139.080, 441.140],
  ["M9", 139.080, 445.140],
  ["M9", 147.080, 483.140],
  ["M9", 147.080, 487.140],
  ["M9", 147.080, 491.140],
  ["M9", 147.080, 495.140],
  ["M9", 139.080, 483.140],
  ["M9", 139.080, 487.140],
  ["M9", 139.080, 491.140],
  ["M9", 139.080, 495.140],
  ["M9", 195.080, 33.140],
  ["M9", 195.080, 37.140],
  ["M9", 195.080, 41.140],
  ["M9", 195.080, 45.140],
  ["M9", 187.080, 33.140],
  ["M9", 187.080, 37.140],
  ["M9", 187.080, 41.140],
  ["M9", 187.080, 45.140],
  ["M9", 195.080, 83.140],
  ["M9", 195.080, 87.140],
  ["M9", 195.080, 91.140],
  ["M9", 195.080, 95.140],
  ["M9", 187.080, 83.140],
  ["M9", 187.080, 87.140],
  ["M9", 187.080, 91.140],
  ["M9", 187.080, 95.140],
  ["M9", 195.080, 133.140],
  ["M9", 195.080, 137.140],
  ["M9", 195.080, 141.140],
  ["M9", 195.080, 145.140],
  ["M9", 187.080, 133.140],
  ["M9", 187.080, 137.140],
  ["M9", 187.080, 141.140],
  ["M9", 187.080, 145.140],
  ["M9", 195.080, 183.140],
  ["M9", 195.080, 187.140],
  ["M9", 195.080, 191.140],
  ["M9", 195.080, 195.140],
  ["M9", 187.080, 183.140],
  ["M9", 187.080, 187.140],
  ["M9", 187.080, 191.140],
  ["M9", 187.080, 195.140],
  ["M9", 195.080, 233.140],
  ["M9", 195.080, 237.140],
  ["M9", 195.080, 241.140],
  ["M9", 195.080, 245.140],
  ["M9", 187.080, 233.140],
  ["M9", 187.080, 237.140],
  ["M9", 187.080, 241.140],
  ["M9", 187.080, 245.140],
  ["M9", 195.080, 283.140],
  ["M9", 195.080, 287.140],
  ["M9", 195.080, 291.140],
  ["M9", 195.080, 295.140],
  ["M9", 187.080, 283.140],
  ["M9", 187.080, 287.140],
  ["M9", 187.080, 291.140],
  ["M9", 187.080, 295.140],
  ["M9", 195.080, 333.140],
  ["M9", 195.080, 337.140],
  ["M9", 195.080, 341.140],
  ["M9", 195.080, 345.140],
  ["M9", 187.080, 333.140],
  ["M9", 187.080, 337.140],
  ["M9", 187.080, 341.140],
  ["M9", 187.080, 345.140],
  ["M9", 195.080, 383.140],
  ["M9", 195.080, 387.140],
  ["M9", 195.080, 391.140],
  ["M9", 195.080, 395.140],
  ["M9", 187.080, 383.140],
  ["M9", 187.080, 387.140],
  ["M9", 187.080, 391.140],
  ["M9", 187.080, 395.140],
  ["M9", 195.080, 433.140],
  ["M9", 195.080, 437.140],
  ["M9", 195.080, 441.140],
  ["M9", 195.080, 445.140],
  ["M9", 187.080, 433.140],
  ["M9", 187.080, 437.140],
  ["M9", 187.080, 441.140],
  ["M9", 187.080, 445.140],
  ["M9", 195.080, 483.140],
  ["M9", 195.080, 487.140],
  ["M9", 195.080, 491.140],
  ["M9", 195.080, 495.140],
  ["M9", 187.080, 483.140],
  ["M9", 187.080, 487.140],
  ["M9", 187.080, 491.140],
  ["M9", 187.080, 495.140],
  ["M9", 243.080, 33.140],
  ["M9", 243.080, 37.140],
  ["M9", 243.080, 41.140],
  ["M9", 243.080, 45.140],
  ["M9", 235.080, 33.140],
  ["M9", 235.080, 37.140],
  ["M9", 235.080, 41.140],
  ["M9", 235.080, 45.140],
  ["M9", 243.080, 83.140],
  ["M9", 243.080, 87.140],
  ["M9", 243.080, 91.140],
  ["M9", 243.080, 95.140],
  ["M9", 235.080, 83.140],
  ["M9", 235.080, 87.140],
  ["M9", 235.080, 91.140],
  ["M9", 235.080, 95.140],
  ["M9", 243.080, 133.140],
  ["M9", 243.080, 137.140],
  ["M9", 243.080, 141.140],
  ["M9", 243.080, 145.140],
  ["M9", 235.080, 133.140],
  ["M9", 235.080, 137.140],
  ["M9", 235.080, 141.140],
  ["M9", 235.080, 145.140],
  ["M9", 243.080, 183.140],
  ["M9", 243.080, 187.140],
  ["M9", 243.080, 191.140],
  ["M9", 243.080, 195.140],
  ["M9", 235.080, 183.140],
  ["M9", 235.080, 187.140],
  ["M9", 235.080, 191.140],
  ["M9", 235.080, 195.140],
  ["M9", 243.080, 233.140],
  ["M9", 243.080, 237.140],
  ["M9", 243.080, 241.140],
  ["M9", 243.080, 245.140],
  ["M9", 235.080, 233.140],
  ["M9", 235.080, 237.140],
  ["M9", 235.080, 241.140],
  ["M9", 235.080, 245.140],
  ["M9", 243.080, 283.140],
  ["M9", 243.080, 287.140],
  ["M9", 243.080, 291.140],
  ["M9", 243.080, 295.140],
  ["M9", 235.080, 283.140],
  ["M9", 235.080, 287.140],
  ["M9", 235.080, 291.140],
  ["M9", 235.080, 295.140],
  ["M9", 243.080, 333.140],
  ["M9", 243.080, 337.140],
  ["M9", 243.080, 341.140],
  ["M9", 243.080, 345.140],
  ["M9", 235.080, 333.140],
  ["M9", 235.080, 337.140],
  ["M9", 235.080, 341.140],
  ["M9", 235.080, 345.140],
  ["M9", 243.080, 383.140],
  ["M9", 243.080, 387.140],
  ["M9", 243.080, 391.140],
  ["M9", 243.080, 395.140],
  ["M9", 235.080, 383.140],
  ["M9", 235.080, 387.140],
  ["M9", 235.080, 391.140],
  ["M9", 235.080, 395.140],
  ["M9", 243.080, 433.140],
  ["M9", 243.080, 437.140],
  ["M9", 243.080, 441.140],
  ["M9", 243.080, 445.140],
  ["M9", 235.080, 433.140],
  ["M9", 235.080, 437.140],
  ["M9", 235.080, 441.140],
  ["M9", 235.080, 445.140],
  ["M9", 243.080, 483.140],
  ["M9", 243.080, 487.140],
  ["M9", 243.080, 491.140],
  ["M9", 243.080, 495.140],
  ["M9", 235.080, 483.140],
  ["M9", 235.080, 487.140],
  ["M9", 235.080, 491.140],
  ["M9", 235.080, 495.140],
  ["M9", 291.080, 33.140],
  ["M9", 291.080, 37.140],
  ["M9", 291.080, 41.140],
  ["M9", 291.080, 45.140],
  ["M9", 283.080, 33.140],
  ["M9", 283.080, 37.140],
  ["M9", 283.080, 41.140],
  ["M9", 283.080, 45.140],
  ["M9", 291.080, 83.140],
  ["M9", 291.080, 87.140],
  ["M9", 291.080, 91.140],
  ["M9", 291.080, 95.140],
  ["M9", 283.080, 83.140],
  ["M9", 283.080, 87.140],
  ["M9", 283.080, 91.140],
  ["M9", 283.080, 95.140],
  ["M9", 291.080, 133.140],
  ["M9", 291.080, 137.140],
  ["M9", 291.080, 141.140],
  ["M9", 291.080, 145.140],
  ["M9", 283.080, 133.140],
  ["M9", 283.080, 137.140],
  ["M9", 283.080, 141.140],
  ["M9", 283.080, 145.140],
  ["M9", 291.080, 183.140],
  ["M9", 291.080, 187.140],
  ["M9", 291.080, 191.140],
  ["M9", 291.080, 195.140],
  ["M9", 283.080, 183.140],
  ["M9", 283.080, 187.140],
  ["M9", 283.080, 191.140],
  ["M9", 283.080, 195.140],
  ["M9", 291.080, 233.140],
  ["M9", 291.080, 237.140],
  ["M9", 291.080, 241.140],
  ["M9", 291.080, 245.140],
  ["M9", 283.080, 233.140],
  ["M9", 283.080, 237.140],
  ["M9", 283.080, 241.140],
  ["M9", 283.080, 245.140],
  ["M9", 291.080, 283.140],
  ["M9", 291.080, 287.140],
  ["M9", 291.080, 291.140],
  ["M9", 291.080, 295.140],
  ["M9", 283.080, 283.140],
  ["M9", 283.080, 287.140],
  ["M9", 283.080, 291.140],
  ["M9", 283.080, 295.140],
  ["M9", 291.080, 333.140],
  ["M9", 291.080, 337.140],
  ["M9", 291.080, 341.140],
  ["M9", 291.080, 345.140],
  ["M9", 283.080, 333.140],
  ["M9", 283.080, 337.140],
  ["M9", 283.080, 341.140],
  ["M9", 283.080, 345.140],
  ["M9", 291.080, 383.140],
  ["M9", 291.080, 387.140],
  ["M9", 291.080, 391.140],
  ["M9", 291.080, 395.140],
  ["M9", 283.080, 383.140],
  ["M9", 283.080, 387.140],
  ["M9", 283.080, 391.140],
  ["M9", 283.080, 395.140],
  ["M9", 291.080, 433.140],
  ["M9", 291.080, 437.140],
  ["M9", 291.080, 441.140],
  ["M9", 291.080, 445.140],
  ["M9", 283.080, 433.140],
  ["M9", 283.080, 437.140],
  ["M9", 283.080, 441.140],
  ["M9", 283.080, 445.140],
  ["M9", 291.080, 483.140],
  ["M9", 291.080, 487.140],
  ["M9", 291.080, 491.140],
  ["M9", 291.080, 495.140],
  ["M9", 283.080, 483.140],
  ["M9", 283.080, 487.140],
  ["M9", 283.080, 491.140],
  ["M9", 283.080, 495.140],
  ["M9", 347.080, 33.140],
  ["M9", 347.080, 37.140],
  ["M9", 347.080, 41.140],
  ["M9", 347.080, 45.140],
  ["M9", 339.080, 33.140],
  ["M9", 339.080, 37.140],
  ["M9", 339.080, 41.140],
  ["M9", 339.080, 45.140],
  ["M9", 347.080, 83.140],
  ["M9", 347.080, 87.140],
  ["M9", 347.080, 91.140],
  ["M9", 347.080, 95.140],
  ["M9", 339.080, 83.140],
  ["M9", 339.080, 87.140],
  ["M9", 339.080, 91.140],
  ["M9", 339.080, 95.140],
  ["M9", 347.080, 133.140],
  ["M9", 347.080, 137.140],
  ["M9", 347.080, 141.140],
  ["M9", 347.080, 145.140],
  ["M9", 339.080, 133.140],
  ["M9", 339.080, 137.140],
  ["M9", 339.080, 141.140],
  ["M9", 339.080, 145.140],
  ["M9", 347.080, 183.140],
  ["M9", 347.080, 187.140],
  ["M9", 347.080, 191.140],
  ["M9", 347.080, 195.140],
  ["M9", 339.080, 183.140],
  ["M9", 339.080, 187.140],
  ["M9", 339.080, 191.140],
  ["M9", 339.080, 195.140],
  ["M9", 347.080, 233.140],
  ["M9", 347.080, 237.140],
  ["M9", 347.080, 241.140],
  ["M9", 347.080, 245.140],
  ["M9", 339.080, 233.140],
  ["M9", 339.080, 237.140],
  ["M9", 339.080, 241.140],
  ["M9", 339.080, 245.140],
  ["M9", 347.080, 283.140],
  ["M9", 347.080, 287.140],
  ["M9", 347.080, 291.140],
  ["M9", 347.080, 295.140],
  ["M9", 339.080, 283.140],
  ["M9", 339.080, 287.140],
  ["M9", 339.080, 291.140],
  ["M9", 339.080, 295.140],
  ["M9", 347.080, 333.140],
  ["M9", 347.080, 337.140],
  ["M9", 347.080, 341.140],
  ["M9", 347.080, 345.140],
  ["M9", 339.080, 333.140],
  ["M9", 339.080, 337.140],
  ["M9", 339.080, 341.140],
  ["M9", 339.080, 345.140],
  ["M9", 347.080, 383.140],
  ["M9", 347.080, 387.140],
  ["M9", 347.080, 391.140],
  ["M9", 347.080, 395.140],
  ["M9", 339.080, 383.140],
  ["M9", 339.080, 387.140],
  ["M9", 339.080, 391.140],
  ["M9", 339.080, 395.140],
  ["M9", 347.080, 433.140],
  ["M9", 347.080, 437.140],
  ["M9", 347.080, 441.140],
  ["M9", 347.080, 445.140],
  ["M9", 339.080, 433.140],
  ["M9", 339.080, 437.140],
  ["M9", 339.080, 441.140],
  ["M9", 339.080, 445.140],
  ["M9", 347.080, 483.140],
  ["M9", 347.080, 487.140],
  ["M9", 347.080, 491.140],
  ["M9", 347.080, 495.140],
  ["M9", 339.080, 483.140],
  ["M9", 339.080, 487.140],
  ["M9", 339.080, 491.140],
  ["M9", 339.080, 495.140],
  ["M9", 395.080, 33.140],
  ["M9", 395.080, 37.140],
  ["M9", 395.080, 41.140],
  ["M9", 395.080, 45.140],
  ["M9", 387.080, 33.140],
  ["M9", 387.080, 37.140],
  ["M9", 387.080, 41.140],
  ["M9", 387.080, 45.140],
  ["M9", 395.080, 83.140],
  ["M9", 395.080, 87.140],
  ["M9", 395.080, 91.140],
  ["M9", 395.080, 95.140],
  ["M9", 387.080, 83.140],
  ["M9", 387.080, 87.140],
  ["M9", 387.080, 91.140],
  ["M9", 387.080, 95.140],
  ["M9", 395.080, 133.140],
  ["M9", 395.080, 137.140],
  ["M9", 395.080, 141.140],
  ["M9", 395.080, 145.140],
  ["M9", 387.080, 133.140],
  ["M9", 387.080, 137.140],
  ["M9", 387.080, 141.140],
  ["M9", 387.080, 145.140],
  ["M9", 395.080, 183.140],
  ["M9", 395.080, 187.140],
  ["M9", 395.080, 191.140],
  ["M9", 395.080, 195.140],
  ["M9", 387.080, 183.140],
  ["M9", 387.080, 187.140],
  ["M9", 387.080, 191.140],
  ["M9", 387.080, 195.140],
  ["M9", 395.080, 233.140],
  ["M9", 395.080, 237.140],
  ["M9", 395.080, 241.140],
  ["M9", 395.080, 245.140],
  ["M9", 387.080, 233.140],
  ["M9", 387.080, 237.140],
  ["M9", 387.080, 241.140],
  ["M9", 387.080, 245.140],
  ["M9", 395.080, 283.140],
  ["M9", 395.080, 287.140],
  ["M9", 395.080, 291.140],
  ["M9", 395.080, 295.140],
  ["M9", 387.080, 283.140],
  ["M9", 387.080, 287.140],
  ["M9", 387.080, 291.140],
  ["M9", 387.080, 295.140],
  ["M9", 395.080, 333.140],
  ["M9", 395.080, 337.140],
  ["M9", 395.080, 341.140],
  ["M9", 395.080, 345.140],
  ["M9", 387.080, 333.140],
  ["M9", 387.080, 337.140],
  ["M9", 387.080, 341.140],
  ["M9", 387.080, 345.140],
  ["M9", 395.080, 383.140],
  ["M9", 395.080, 387.140],
  ["M9", 395.080, 391.140],
  ["M9", 395.080, 395.140],
  ["M9", 387.080, 383.140],
  ["M9", 387.080, 387.140],
  ["M9", 387.080, 391.140],
  ["M9", 387.080, 395.140],
  ["M9", 395.080, 433.140],
  ["M9", 395.080, 437.140],
  ["M9", 395.080, 441.140],
  ["M9", 395.080, 445.140],
  ["M9", 387.080, 433.140],
  ["M9", 387.080, 437.140],
  ["M9", 387.080, 441.140],
  ["M9", 387.080, 445.140],
  ["M9", 395.080, 483.140],
  ["M9", 395.080, 487.140],
  ["M9", 395.080, 491.140],
  ["M9", 395.080, 495.140],
  ["M9", 387.080, 483.140],
  ["M9", 387.080, 487.140],
  ["M9", 387.080, 491.140],
  ["M9", 387.080, 495.140],
  ["M9", 443.080, 33.140],
  ["M9", 443.080, 37.140],
  ["M9", 443.080, 41.140],
  ["M9", 443.080, 45.140],
  ["M9", 435.080, 33.140],
  ["M9", 435.080, 37.140],
  ["M9", 435.080, 41.140],
  ["M9", 435.080, 45.140],
  ["M9", 443.080, 83.140],
  ["M9", 443.080, 87.140],
  ["M9", 443.080, 91.140],
  ["M9", 443.080, 95.140],
  ["M9", 435.080, 83.140],
  ["M9", 435.080, 87.140],
  ["M9", 435.080, 91.140],
  ["M9", 435.080, 95.140],
  ["M9", 443.080, 133.140],
  ["M9", 443.080, 137.140],
  ["M9", 443.080, 141.140],
  ["M9", 443.080, 145.140],
  ["M9", 435.080, 133.140],
  ["M9", 435.080, 137.140],
  ["M9", 435.080, 141.140],
  ["M9", 435.080, 145.140],
  ["M9", 443.080, 183.140],
  ["M9", 443.080, 187.140],
  ["M9", 443.080, 191.140],
  ["M9", 443.080, 195.140],
  ["M9", 435.080, 183.140],
  ["M9", 435.080, 187.140],
  ["M9", 435.080, 191.140],
  ["M9", 435.080, 195.140],
  ["M9", 443.080, 233.140],
  ["M9", 443.080, 237.140],
  ["M9", 443.080, 241.140],
  ["M9", 443.080, 245.140],
  ["M9", 435.080, 233.140],
  ["M9", 435.080, 237.140],
  ["M9", 435.080, 241.140],
  ["M9", 435.080, 245.140],
  ["M9", 443.080, 283.140],
  ["M9", 443.080, 287.140],
  ["M9", 443.080, 291.140],
  ["M9", 443.080, 295.140],
  ["M9", 435.080, 283.140],
  ["M9", 435.080, 287.140],
  ["M9", 435.080, 291.140],
  ["M9", 435.080, 295.140],
  ["M9", 443.080, 333.140],
  ["M9", 443.080, 337.140],
  ["M9", 443.080, 341.140],
  ["M9", 443.080, 345.140],
  ["M9", 435.080, 333.140],
  ["M9", 435.080, 337.140],
  ["M9", 435.080, 341.140],
  ["M9", 435.080, 345.140],
  ["M9", 443.080, 383.140],
  ["M9", 443.080, 387.140],
  ["M9", 443.080, 391.140],
  ["M9", 443.080, 395.140],
  ["M9", 435.080, 383.140],
  ["M9", 435.080, 387.140],
  ["M9", 435.080, 391.140],
  ["M9", 435.080, 395.140],
  ["M9", 443.080, 433.140],
  ["M9", 443.080, 437.140],
  ["M9", 443.080, 441.140],
  ["M9", 443.080, 445.140],
  ["M9", 435.080, 433.140],
  ["M9", 435.080, 437.140],
  ["M9", 435.080, 441.140],
  ["M9", 435.080, 445.140],
  ["M9", 443.080, 483.140],
  ["M9", 443.080, 487.140],
  ["M9", 443.080, 491.140],
  ["M9", 443.080, 495.140],
  ["M9", 435.080, 483.140],
  ["M9", 435.080, 487.140],
  ["M9", 435.080, 491.140],
  ["M9", 435.080, 495.140],
  ["M9", 491.080, 33.140],
  ["M9", 491.080, 37.140],
  ["M9", 491.080, 41.140],
  ["M9", 491.080, 45.140],
  ["M9", 483.080, 33.140],
  ["M9", 483.080, 37.140],
  ["M9", 483.080, 41.140],
  ["M9", 483.080, 45.140],
  ["M9", 491.080, 83.140],
  ["M9", 491.080, 87.140],
  ["M9", 491.080, 91.140],
  ["M9", 491.080, 95.140],
  ["M9", 483.080, 83.140],
  ["M9", 483.080, 87.140],
  ["M9", 483.080, 91.140],
  ["M9", 483.080, 95.140],
  ["M9", 491.080, 133.140],
  ["M9", 491.080, 137.140],
  ["M9", 491.080, 141.140],
  ["M9", 491.080, 145.140],
  ["M9", 483.080, 133.140],
  ["M9", 483.080, 137.140],
  ["M9", 483.080, 141.140],
  ["M9", 483.080, 145.140],
  ["M9", 491.080, 183.140],
  ["M9", 491.080, 187.140],
  ["M9", 491.080, 191.140],
  ["M9", 491.080, 195.140],
  ["M9", 483.080, 183.140],
  ["M9", 483.080, 187.140],
  ["M9", 483.080, 191.140],
  ["M9", 483.080, 195.140],
  ["M9", 491.080, 233.140],
  ["M9", 491.080, 237.140],
  ["M9", 491.080, 241.140],
  ["M9", 491.080, 245.140],
  ["M9", 483.080, 233.140],
  ["M9", 483.080, 237.140],
  ["M9", 483.080, 241.140],
  ["M9", 483.080, 245.140],
  ["M9", 491.080, 283.140],
  ["M9", 491.080, 287.140],
  ["M9", 491.080, 291.140],
  ["M9", 491.080, 295.140],
  ["M9", 483.080, 283.140],
  ["M9", 483.080, 287.140],
  ["M9", 483.080, 291.140],
  ["M9", 483.080, 295.140],
  ["M9", 491.080, 333.140],
  ["M9", 491.080, 337.140],
  ["M9", 491.080, 341.140],
  ["M9", 491.080, 345.140],
  ["M9", 483.080, 333.140],
  ["M9", 483.080, 337.140],
  ["M9", 483.080, 341.140],
  ["M9", 483.080, 345.140],
  ["M9", 491.080, 383.140],
  ["M9", 491.080, 387.140],
  ["M9", 491.080, 391.140],
  ["M9", 491.080, 395.140],
  ["M9", 483.080, 383.140],
  ["M9", 483.080, 387.140],
  ["M9", 483.080, 391.140],
  ["M9", 483.080, 395.140],
  ["M9", 491.080, 433.140],
  ["M9", 491.080, 437.140],
  ["M9", 491.080, 441.140],
  ["M9", 491.080, 445.140],
  ["M9", 483.080, 433.140],
  ["M9", 483.080, 437.140],
  ["M9", 483.080, 441.140],
  ["M9", 483.080, 445.140],
  ["M9", 491.080, 483.140],
  ["M9", 491.080, 487.140],
  ["M9", 491.080, 491.140],
  ["M9", 491.080, 495.140],
  ["M9", 483.080, 483.140],
  ["M9", 483.080, 487.140],
  ["M9", 483.080, 491.140],
  ["M9", 483.080, 495.140],
]
