# written by scripts/supply_points.py from the routed DEF and the top level's
# TopMetal2 straps: 10 um wide, each net every 100 um,
# first VDD strap at 45 um and first VSS strap at 95 um
[power]
sources.VDD = [
  ["TopMetal1", 60.080, 45.000],
  ["TopMetal1", 60.080, 145.000],
  ["TopMetal1", 60.080, 245.000],
  ["TopMetal1", 60.080, 345.000],
  ["TopMetal1", 60.080, 445.000],
  ["TopMetal1", 60.080, 545.000],
  ["TopMetal1", 60.080, 645.000],
  ["TopMetal1", 60.080, 745.000],
  ["TopMetal1", 60.080, 845.000],
  ["TopMetal1", 60.080, 945.000],
  ["TopMetal1", 60.080, 1045.000],
  ["TopMetal1", 60.080, 1145.000],
  ["TopMetal1", 60.080, 1245.000],
  ["TopMetal1", 120.080, 45.000],
  ["TopMetal1", 120.080, 145.000],
  ["TopMetal1", 120.080, 245.000],
  ["TopMetal1", 120.080, 345.000],
  ["TopMetal1", 120.080, 445.000],
  ["TopMetal1", 120.080, 545.000],
  ["TopMetal1", 120.080, 645.000],
  ["TopMetal1", 120.080, 745.000],
  ["TopMetal1", 120.080, 845.000],
  ["TopMetal1", 120.080, 945.000],
  ["TopMetal1", 120.080, 1045.000],
  ["TopMetal1", 120.080, 1145.000],
  ["TopMetal1", 120.080, 1245.000],
  ["TopMetal1", 180.080, 45.000],
  ["TopMetal1", 180.080, 145.000],
  ["TopMetal1", 180.080, 245.000],
  ["TopMetal1", 180.080, 345.000],
  ["TopMetal1", 180.080, 445.000],
  ["TopMetal1", 180.080, 545.000],
  ["TopMetal1", 180.080, 645.000],
  ["TopMetal1", 180.080, 745.000],
  ["TopMetal1", 180.080, 845.000],
  ["TopMetal1", 180.080, 945.000],
  ["TopMetal1", 180.080, 1045.000],
  ["TopMetal1", 180.080, 1145.000],
  ["TopMetal1", 180.080, 1245.000],
  ["TopMetal1", 240.080, 45.000],
  ["TopMetal1", 240.080, 145.000],
  ["TopMetal1", 240.080, 245.000],
  ["TopMetal1", 240.080, 345.000],
  ["TopMetal1", 240.080, 445.000],
  ["TopMetal1", 240.080, 545.000],
  ["TopMetal1", 240.080, 645.000],
  ["TopMetal1", 240.080, 745.000],
  ["TopMetal1", 240.080, 845.000],
  ["TopMetal1", 240.080, 945.000],
  ["TopMetal1", 240.080, 1045.000],
  ["TopMetal1", 240.080, 1145.000],
  ["TopMetal1", 240.080, 1245.000],
  ["TopMetal1", 300.080, 45.000],
  ["TopMetal1", 300.080, 145.000],
  ["TopMetal1", 300.080, 245.000],
  ["TopMetal1", 300.080, 345.000],
  ["TopMetal1", 300.080, 445.000],
  ["TopMetal1", 300.080, 545.000],
  ["TopMetal1", 300.080, 645.000],
  ["TopMetal1", 300.080, 745.000],
  ["TopMetal1", 300.080, 845.000],
  ["TopMetal1", 300.080, 945.000],
  ["TopMetal1", 300.080, 1045.000],
  ["TopMetal1", 300.080, 1145.000],
  ["TopMetal1", 300.080, 1245.000],
  ["TopMetal1", 360.080, 45.000],
  ["TopMetal1", 360.080, 145.000],
  ["TopMetal1", 360.080, 245.000],
  ["TopMetal1", 360.080, 345.000],
  ["TopMetal1", 360.080, 445.000],
  ["TopMetal1", 360.080, 545.000],
  ["TopMetal1", 360.080, 645.000],
  ["TopMetal1", 360.080, 745.000],
  ["TopMetal1", 360.080, 845.000],
  ["TopMetal1", 360.080, 945.000],
  ["TopMetal1", 360.080, 1045.000],
  ["TopMetal1", 360.080, 1145.000],
  ["TopMetal1", 360.080, 1245.000],
  ["TopMetal1", 420.080, 45.000],
  ["TopMetal1", 420.080, 145.000],
  ["TopMetal1", 420.080, 245.000],
  ["TopMetal1", 420.080, 345.000],
  ["TopMetal1", 420.080, 445.000],
  ["TopMetal1", 420.080, 545.000],
  ["TopMetal1", 420.080, 645.000],
  ["TopMetal1", 420.080, 745.000],
  ["TopMetal1", 420.080, 845.000],
  ["TopMetal1", 420.080, 945.000],
  ["TopMetal1", 420.080, 1045.000],
  ["TopMetal1", 420.080, 1145.000],
  ["TopMetal1", 420.080, 1245.000],
  ["TopMetal1", 480.080, 45.000],
  ["TopMetal1", 480.080, 145.000],
  ["TopMetal1", 480.080, 245.000],
  ["TopMetal1", 480.080, 345.000],
  ["TopMetal1", 480.080, 445.000],
  ["TopMetal1", 480.080, 545.000],
  ["TopMetal1", 480.080, 645.000],
  ["TopMetal1", 480.080, 745.000],
  ["TopMetal1", 480.080, 845.000],
  ["TopMetal1", 480.080, 945.000],
  ["TopMetal1", 480.080, 1045.000],
  ["TopMetal1", 480.080, 1145.000],
  ["TopMetal1", 480.080, 1245.000],
  ["TopMetal1", 540.080, 45.000],
  ["TopMetal1", 540.080, 145.000],
  ["TopMetal1", 540.080, 245.000],
  ["TopMetal1", 540.080, 345.000],
  ["TopMetal1", 540.080, 445.000],
  ["TopMetal1", 540.080, 545.000],
  ["TopMetal1", 540.080, 645.000],
  ["TopMetal1", 540.080, 745.000],
  ["TopMetal1", 540.080, 845.000],
  ["TopMetal1", 540.080, 945.000],
  ["TopMetal1", 540.080, 1045.000],
  ["TopMetal1", 540.080, 1145.000],
  ["TopMetal1", 540.080, 1245.000],
  ["TopMetal1", 600.080, 45.000],
  ["TopMetal1", 600.080, 145.000],
  ["TopMetal1", 600.080, 245.000],
  ["TopMetal1", 600.080, 345.000],
  ["TopMetal1", 600.080, 445.000],
  ["TopMetal1", 600.080, 545.000],
  ["TopMetal1", 600.080, 645.000],
  ["TopMetal1", 600.080, 745.000],
  ["TopMetal1", 600.080, 845.000],
  ["TopMetal1", 600.080, 945.000],
  ["TopMetal1", 600.080, 1045.000],
  ["TopMetal1", 600.080, 1145.000],
  ["TopMetal1", 600.080, 1245.000],
  ["TopMetal1", 660.080, 45.000],
  ["TopMetal1", 660.080, 145.000],
  ["TopMetal1", 660.080, 245.000],
  ["TopMetal1", 660.080, 345.000],
  ["TopMetal1", 660.080, 445.000],
  ["TopMetal1", 660.080, 545.000],
  ["TopMetal1", 660.080, 645.000],
  ["TopMetal1", 660.080, 745.000],
  ["TopMetal1", 660.080, 845.000],
  ["TopMetal1", 660.080, 945.000],
  ["TopMetal1", 660.080, 1045.000],
  ["TopMetal1", 660.080, 1145.000],
  ["TopMetal1", 660.080, 1245.000],
  ["TopMetal1", 720.080, 45.000],
  ["TopMetal1", 720.080, 145.000],
  ["TopMetal1", 720.080, 245.000],
  ["TopMetal1", 720.080, 345.000],
  ["TopMetal1", 720.080, 445.000],
  ["TopMetal1", 720.080, 545.000],
  ["TopMetal1", 720.080, 645.000],
  ["TopMetal1", 720.080, 745.000],
  ["TopMetal1", 720.080, 845.000],
  ["TopMetal1", 720.080, 945.000],
  ["TopMetal1", 720.080, 1045.000],
  ["TopMetal1", 720.080, 1145.000],
  ["TopMetal1", 720.080, 1245.000],
  ["TopMetal1", 780.080, 45.000],
  ["TopMetal1", 780.080, 145.000],
  ["TopMetal1", 780.080, 245.000],
  ["TopMetal1", 780.080, 345.000],
  ["TopMetal1", 780.080, 445.000],
  ["TopMetal1", 780.080, 545.000],
  ["TopMetal1", 780.080, 645.000],
  ["TopMetal1", 780.080, 745.000],
  ["TopMetal1", 780.080, 845.000],
  ["TopMetal1", 780.080, 945.000],
  ["TopMetal1", 780.080, 1045.000],
  ["TopMetal1", 780.080, 1145.000],
  ["TopMetal1", 780.080, 1245.000],
  ["TopMetal1", 840.080, 45.000],
  ["TopMetal1", 840.080, 145.000],
  ["TopMetal1", 840.080, 245.000],
  ["TopMetal1", 840.080, 345.000],
  ["TopMetal1", 840.080, 445.000],
  ["TopMetal1", 840.080, 545.000],
  ["TopMetal1", 840.080, 645.000],
  ["TopMetal1", 840.080, 745.000],
  ["TopMetal1", 840.080, 845.000],
  ["TopMetal1", 840.080, 945.000],
  ["TopMetal1", 840.080, 1045.000],
  ["TopMetal1", 840.080, 1145.000],
  ["TopMetal1", 840.080, 1245.000],
  ["TopMetal1", 900.080, 45.000],
  ["TopMetal1", 900.080, 145.000],
  ["TopMetal1", 900.080, 245.000],
  ["TopMetal1", 900.080, 345.000],
  ["TopMetal1", 900.080, 445.000],
  ["TopMetal1", 900.080, 545.000],
  ["TopMetal1", 900.080, 645.000],
  ["TopMetal1", 900.080, 745.000],
  ["TopMetal1", 900.080, 845.000],
  ["TopMetal1", 900.080, 945.000],
  ["TopMetal1", 900.080, 1045.000],
  ["TopMetal1", 900.080, 1145.000],
  ["TopMetal1", 900.080, 1245.000],
  ["TopMetal1", 960.080, 45.000],
  ["TopMetal1", 960.080, 145.000],
  ["TopMetal1", 960.080, 245.000],
  ["TopMetal1", 960.080, 345.000],
  ["TopMetal1", 960.080, 445.000],
  ["TopMetal1", 960.080, 545.000],
  ["TopMetal1", 960.080, 645.000],
  ["TopMetal1", 960.080, 745.000],
  ["TopMetal1", 960.080, 845.000],
  ["TopMetal1", 960.080, 945.000],
  ["TopMetal1", 960.080, 1045.000],
  ["TopMetal1", 960.080, 1145.000],
  ["TopMetal1", 960.080, 1245.000],
  ["TopMetal1", 1020.080, 45.000],
  ["TopMetal1", 1020.080, 145.000],
  ["TopMetal1", 1020.080, 245.000],
  ["TopMetal1", 1020.080, 345.000],
  ["TopMetal1", 1020.080, 445.000],
  ["TopMetal1", 1020.080, 545.000],
  ["TopMetal1", 1020.080, 645.000],
  ["TopMetal1", 1020.080, 745.000],
  ["TopMetal1", 1020.080, 845.000],
  ["TopMetal1", 1020.080, 945.000],
  ["TopMetal1", 1020.080, 1045.000],
  ["TopMetal1", 1020.080, 1145.000],
  ["TopMetal1", 1020.080, 1245.000],
  ["TopMetal1", 1080.080, 45.000],
  ["TopMetal1", 1080.080, 145.000],
  ["TopMetal1", 1080.080, 245.000],
  ["TopMetal1", 1080.080, 345.000],
  ["TopMetal1", 1080.080, 445.000],
  ["TopMetal1", 1080.080, 545.000],
  ["TopMetal1", 1080.080, 645.000],
  ["TopMetal1", 1080.080, 745.000],
  ["TopMetal1", 1080.080, 845.000],
  ["TopMetal1", 1080.080, 945.000],
  ["TopMetal1", 1080.080, 1045.000],
  ["TopMetal1", 1080.080, 1145.000],
  ["TopMetal1", 1080.080, 1245.000],
  ["TopMetal1", 1140.080, 45.000],
  ["TopMetal1", 1140.080, 145.000],
  ["TopMetal1", 1140.080, 245.000],
  ["TopMetal1", 1140.080, 345.000],
  ["TopMetal1", 1140.080, 445.000],
  ["TopMetal1", 1140.080, 545.000],
  ["TopMetal1", 1140.080, 645.000],
  ["TopMetal1", 1140.080, 745.000],
  ["TopMetal1", 1140.080, 845.000],
  ["TopMetal1", 1140.080, 945.000],
  ["TopMetal1", 1140.080, 1045.000],
  ["TopMetal1", 1140.080, 1145.000],
  ["TopMetal1", 1140.080, 1245.000],
  ["TopMetal1", 1200.080, 45.000],
  ["TopMetal1", 1200.080, 145.000],
  ["TopMetal1", 1200.080, 245.000],
  ["TopMetal1", 1200.080, 345.000],
  ["TopMetal1", 1200.080, 445.000],
  ["TopMetal1", 1200.080, 545.000],
  ["TopMetal1", 1200.080, 645.000],
  ["TopMetal1", 1200.080, 745.000],
  ["TopMetal1", 1200.080, 845.000],
  ["TopMetal1", 1200.080, 945.000],
  ["TopMetal1", 1200.080, 1045.000],
  ["TopMetal1", 1200.080, 1145.000],
  ["TopMetal1", 1200.080, 1245.000],
  ["TopMetal1", 1260.080, 45.000],
  ["TopMetal1", 1260.080, 145.000],
  ["TopMetal1", 1260.080, 245.000],
  ["TopMetal1", 1260.080, 345.000],
  ["TopMetal1", 1260.080, 445.000],
  ["TopMetal1", 1260.080, 545.000],
  ["TopMetal1", 1260.080, 645.000],
  ["TopMetal1", 1260.080, 745.000],
  ["TopMetal1", 1260.080, 845.000],
  ["TopMetal1", 1260.080, 945.000],
  ["TopMetal1", 1260.080, 1045.000],
  ["TopMetal1", 1260.080, 1145.000],
  ["TopMetal1", 1260.080, 1245.000],
  ["TopMetal1", 1320.080, 45.000],
  ["TopMetal1", 1320.080, 145.000],
  ["TopMetal1", 1320.080, 245.000],
  ["TopMetal1", 1320.080, 345.000],
  ["TopMetal1", 1320.080, 445.000],
  ["TopMetal1", 1320.080, 545.000],
  ["TopMetal1", 1320.080, 645.000],
  ["TopMetal1", 1320.080, 745.000],
  ["TopMetal1", 1320.080, 845.000],
  ["TopMetal1", 1320.080, 945.000],
  ["TopMetal1", 1320.080, 1045.000],
  ["TopMetal1", 1320.080, 1145.000],
  ["TopMetal1", 1320.080, 1245.000],
  ["TopMetal1", 1380.080, 45.000],
  ["TopMetal1", 1380.080, 145.000],
  ["TopMetal1", 1380.080, 245.000],
  ["TopMetal1", 1380.080, 345.000],
  ["TopMetal1", 1380.080, 445.000],
  ["TopMetal1", 1380.080, 545.000],
  ["TopMetal1", 1380.080, 645.000],
  ["TopMetal1", 1380.080, 745.000],
  ["TopMetal1", 1380.080, 845.000],
  ["TopMetal1", 1380.080, 945.000],
  ["TopMetal1", 1380.080, 1045.000],
  ["TopMetal1", 1380.080, 1145.000],
  ["TopMetal1", 1380.080, 1245.000],
  ["TopMetal1", 1440.080, 45.000],
  ["TopMetal1", 1440.080, 145.000],
  ["TopMetal1", 1440.080, 245.000],
  ["TopMetal1", 1440.080, 345.000],
  ["TopMetal1", 1440.080, 445.000],
  ["TopMetal1", 1440.080, 545.000],
  ["TopMetal1", 1440.080, 645.000],
  ["TopMetal1", 1440.080, 745.000],
  ["TopMetal1", 1440.080, 845.000],
  ["TopMetal1", 1440.080, 945.000],
  ["TopMetal1", 1440.080, 1045.000],
  ["TopMetal1", 1440.080, 1145.000],
  ["TopMetal1", 1440.080, 1245.000],
  ["TopMetal1", 1500.080, 45.000],
  ["TopMetal1", 1500.080, 145.000],
  ["TopMetal1", 1500.080, 245.000],
  ["TopMetal1", 1500.080, 345.000],
  ["TopMetal1", 1500.080, 445.000],
  ["TopMetal1", 1500.080, 545.000],
  ["TopMetal1", 1500.080, 645.000],
  ["TopMetal1", 1500.080, 745.000],
  ["TopMetal1", 1500.080, 845.000],
  ["TopMetal1", 1500.080, 945.000],
  ["TopMetal1", 1500.080, 1045.000],
  ["TopMetal1", 1500.080, 1145.000],
  ["TopMetal1", 1500.080, 1245.000],
  ["TopMetal1", 1560.080, 45.000],
  ["TopMetal1", 1560.080, 145.000],
  ["TopMetal1", 1560.080, 245.000],
  ["TopMetal1", 1560.080, 345.000],
  ["TopMetal1", 1560.080, 445.000],
  ["TopMetal1", 1560.080, 545.000],
  ["TopMetal1", 1560.080, 645.000],
  ["TopMetal1", 1560.080, 745.000],
  ["TopMetal1", 1560.080, 845.000],
  ["TopMetal1", 1560.080, 945.000],
  ["TopMetal1", 1560.080, 1045.000],
  ["TopMetal1", 1560.080, 1145.000],
  ["TopMetal1", 1560.080, 1245.000],
  ["TopMetal1", 1620.080, 45.000],
  ["TopMetal1", 1620.080, 145.000],
  ["TopMetal1", 1620.080, 245.000],
  ["TopMetal1", 1620.080, 345.000],
  ["TopMetal1", 1620.080, 445.000],
  ["TopMetal1", 1620.080, 545.000],
  ["TopMetal1", 1620.080, 645.000],
  ["TopMetal1", 1620.080, 745.000],
  ["TopMetal1", 1620.080, 845.000],
  ["TopMetal1", 1620.080, 945.000],
  ["TopMetal1", 1620.080, 1045.000],
  ["TopMetal1", 1620.080, 1145.000],
  ["TopMetal1", 1620.080, 1245.000],
  ["TopMetal1", 1680.080, 45.000],
  ["TopMetal1", 1680.080, 145.000],
  ["TopMetal1", 1680.080, 245.000],
  ["TopMetal1", 1680.080, 345.000],
  ["TopMetal1", 1680.080, 445.000],
  ["TopMetal1", 1680.080, 545.000],
  ["TopMetal1", 1680.080, 645.000],
  ["TopMetal1", 1680.080, 745.000],
  ["TopMetal1", 1680.080, 845.000],
  ["TopMetal1", 1680.080, 945.000],
  ["TopMetal1", 1680.080, 1045.000],
  ["TopMetal1", 1680.080, 1145.000],
  ["TopMetal1", 1680.080, 1245.000],
  ["TopMetal1", 1740.080, 45.000],
  ["TopMetal1", 1740.080, 145.000],
  ["TopMetal1", 1740.080, 245.000],
  ["TopMetal1", 1740.080, 345.000],
  ["TopMetal1", 1740.080, 445.000],
  ["TopMetal1", 1740.080, 545.000],
  ["TopMetal1", 1740.080, 645.000],
  ["TopMetal1", 1740.080, 745.000],
  ["TopMetal1", 1740.080, 845.000],
  ["TopMetal1", 1740.080, 945.000],
  ["TopMetal1", 1740.080, 1045.000],
  ["TopMetal1", 1740.080, 1145.000],
  ["TopMetal1", 1740.080, 1245.000],
  ["TopMetal1", 1800.080, 45.000],
  ["TopMetal1", 1800.080, 145.000],
  ["TopMetal1", 1800.080, 245.000],
  ["TopMetal1", 1800.080, 345.000],
  ["TopMetal1", 1800.080, 445.000],
  ["TopMetal1", 1800.080, 545.000],
  ["TopMetal1", 1800.080, 645.000],
  ["TopMetal1", 1800.080, 745.000],
  ["TopMetal1", 1800.080, 845.000],
  ["TopMetal1", 1800.080, 945.000],
  ["TopMetal1", 1800.080, 1045.000],
  ["TopMetal1", 1800.080, 1145.000],
  ["TopMetal1", 1800.080, 1245.000],
  ["TopMetal1", 1860.080, 45.000],
  ["TopMetal1", 1860.080, 145.000],
  ["TopMetal1", 1860.080, 245.000],
  ["TopMetal1", 1860.080, 345.000],
  ["TopMetal1", 1860.080, 445.000],
  ["TopMetal1", 1860.080, 545.000],
  ["TopMetal1", 1860.080, 645.000],
  ["TopMetal1", 1860.080, 745.000],
  ["TopMetal1", 1860.080, 845.000],
  ["TopMetal1", 1860.080, 945.000],
  ["TopMetal1", 1860.080, 1045.000],
  ["TopMetal1", 1860.080, 1145.000],
  ["TopMetal1", 1860.080, 1245.000],
  ["TopMetal1", 1920.080, 45.000],
  ["TopMetal1", 1920.080, 145.000],
  ["TopMetal1", 1920.080, 245.000],
  ["TopMetal1", 1920.080, 345.000],
  ["TopMetal1", 1920.080, 445.000],
  ["TopMetal1", 1920.080, 545.000],
  ["TopMetal1", 1920.080, 645.000],
  ["TopMetal1", 1920.080, 745.000],
  ["TopMetal1", 1920.080, 845.000],
  ["TopMetal1", 1920.080, 945.000],
  ["TopMetal1", 1920.080, 1045.000],
  ["TopMetal1", 1920.080, 1145.000],
  ["TopMetal1", 1920.080, 1245.000],
  ["TopMetal1", 1980.080, 45.000],
  ["TopMetal1", 1980.080, 145.000],
  ["TopMetal1", 1980.080, 245.000],
  ["TopMetal1", 1980.080, 345.000],
  ["TopMetal1", 1980.080, 445.000],
  ["TopMetal1", 1980.080, 545.000],
  ["TopMetal1", 1980.080, 645.000],
  ["TopMetal1", 1980.080, 745.000],
  ["TopMetal1", 1980.080, 845.000],
  ["TopMetal1", 1980.080, 945.000],
  ["TopMetal1", 1980.080, 1045.000],
  ["TopMetal1", 1980.080, 1145.000],
  ["TopMetal1", 1980.080, 1245.000],
]
sources.VSS = [
  ["TopMetal1", 30.080, 95.000],
  ["TopMetal1", 30.080, 195.000],
  ["TopMetal1", 30.080, 295.000],
  ["TopMetal1", 30.080, 395.000],
  ["TopMetal1", 30.080, 495.000],
  ["TopMetal1", 30.080, 595.000],
  ["TopMetal1", 30.080, 695.000],
  ["TopMetal1", 30.080, 795.000],
  ["TopMetal1", 30.080, 895.000],
  ["TopMetal1", 30.080, 995.000],
  ["TopMetal1", 30.080, 1095.000],
  ["TopMetal1", 30.080, 1195.000],
  ["TopMetal1", 30.080, 1295.000],
  ["TopMetal1", 90.080, 95.000],
  ["TopMetal1", 90.080, 195.000],
  ["TopMetal1", 90.080, 295.000],
  ["TopMetal1", 90.080, 395.000],
  ["TopMetal1", 90.080, 495.000],
  ["TopMetal1", 90.080, 595.000],
  ["TopMetal1", 90.080, 695.000],
  ["TopMetal1", 90.080, 795.000],
  ["TopMetal1", 90.080, 895.000],
  ["TopMetal1", 90.080, 995.000],
  ["TopMetal1", 90.080, 1095.000],
  ["TopMetal1", 90.080, 1195.000],
  ["TopMetal1", 90.080, 1295.000],
  ["TopMetal1", 150.080, 95.000],
  ["TopMetal1", 150.080, 195.000],
  ["TopMetal1", 150.080, 295.000],
  ["TopMetal1", 150.080, 395.000],
  ["TopMetal1", 150.080, 495.000],
  ["TopMetal1", 150.080, 595.000],
  ["TopMetal1", 150.080, 695.000],
  ["TopMetal1", 150.080, 795.000],
  ["TopMetal1", 150.080, 895.000],
  ["TopMetal1", 150.080, 995.000],
  ["TopMetal1", 150.080, 1095.000],
  ["TopMetal1", 150.080, 1195.000],
  ["TopMetal1", 150.080, 1295.000],
  ["TopMetal1", 210.080, 95.000],
  ["TopMetal1", 210.080, 195.000],
  ["TopMetal1", 210.080, 295.000],
  ["TopMetal1", 210.080, 395.000],
  ["TopMetal1", 210.080, 495.000],
  ["TopMetal1", 210.080, 595.000],
  ["TopMetal1", 210.080, 695.000],
  ["TopMetal1", 210.080, 795.000],
  ["TopMetal1", 210.080, 895.000],
  ["TopMetal1", 210.080, 995.000],
  ["TopMetal1", 210.080, 1095.000],
  ["TopMetal1", 210.080, 1195.000],
  ["TopMetal1", 210.080, 1295.000],
  ["TopMetal1", 270.080, 95.000],
  ["TopMetal1", 270.080, 195.000],
  ["TopMetal1", 270.080, 295.000],
  ["TopMetal1", 270.080, 395.000],
  ["TopMetal1", 270.080, 495.000],
  ["TopMetal1", 270.080, 595.000],
  ["TopMetal1", 270.080, 695.000],
  ["TopMetal1", 270.080, 795.000],
  ["TopMetal1", 270.080, 895.000],
  ["TopMetal1", 270.080, 995.000],
  ["TopMetal1", 270.080, 1095.000],
  ["TopMetal1", 270.080, 1195.000],
  ["TopMetal1", 270.080, 1295.000],
  ["TopMetal1", 330.080, 95.000],
  ["TopMetal1", 330.080, 195.000],
  ["TopMetal1", 330.080, 295.000],
  ["TopMetal1", 330.080, 395.000],
  ["TopMetal1", 330.080, 495.000],
  ["TopMetal1", 330.080, 595.000],
  ["TopMetal1", 330.080, 695.000],
  ["TopMetal1", 330.080, 795.000],
  ["TopMetal1", 330.080, 895.000],
  ["TopMetal1", 330.080, 995.000],
  ["TopMetal1", 330.080, 1095.000],
  ["TopMetal1", 330.080, 1195.000],
  ["TopMetal1", 330.080, 1295.000],
  ["TopMetal1", 390.080, 95.000],
  ["TopMetal1", 390.080, 195.000],
  ["TopMetal1", 390.080, 295.000],
  ["TopMetal1", 390.080, 395.000],
  ["TopMetal1", 390.080, 495.000],
  ["TopMetal1", 390.080, 595.000],
  ["TopMetal1", 390.080, 695.000],
  ["TopMetal1", 390.080, 795.000],
  ["TopMetal1", 390.080, 895.000],
  ["TopMetal1", 390.080, 995.000],
  ["TopMetal1", 390.080, 1095.000],
  ["TopMetal1", 390.080, 1195.000],
  ["TopMetal1", 390.080, 1295.000],
  ["TopMetal1", 450.080, 95.000],
  ["TopMetal1", 450.080, 195.000],
  ["TopMetal1", 450.080, 295.000],
  ["TopMetal1", 450.080, 395.000],
  ["TopMetal1", 450.080, 495.000],
  ["TopMetal1", 450.080, 595.000],
  ["TopMetal1", 450.080, 695.000],
  ["TopMetal1", 450.080, 795.000],
  ["TopMetal1", 450.080, 895.000],
  ["TopMetal1", 450.080, 995.000],
  ["TopMetal1", 450.080, 1095.000],
  ["TopMetal1", 450.080, 1195.000],
  ["TopMetal1", 450.080, 1295.000],
  ["TopMetal1", 510.080, 95.000],
  ["TopMetal1", 510.080, 195.000],
  ["TopMetal1", 510.080, 295.000],
  ["TopMetal1", 510.080, 395.000],
  ["TopMetal1", 510.080, 495.000],
  ["TopMetal1", 510.080, 595.000],
  ["TopMetal1", 510.080, 695.000],
  ["TopMetal1", 510.080, 795.000],
  ["TopMetal1", 510.080, 895.000],
  ["TopMetal1", 510.080, 995.000],
  ["TopMetal1", 510.080, 1095.000],
  ["TopMetal1", 510.080, 1195.000],
  ["TopMetal1", 510.080, 1295.000],
  ["TopMetal1", 570.080, 95.000],
  ["TopMetal1", 570.080, 195.000],
  ["TopMetal1", 570.080, 295.000],
  ["TopMetal1", 570.080, 395.000],
  ["TopMetal1", 570.080, 495.000],
  ["TopMetal1", 570.080, 595.000],
  ["TopMetal1", 570.080, 695.000],
  ["TopMetal1", 570.080, 795.000],
  ["TopMetal1", 570.080, 895.000],
  ["TopMetal1", 570.080, 995.000],
  ["TopMetal1", 570.080, 1095.000],
  ["TopMetal1", 570.080, 1195.000],
  ["TopMetal1", 570.080, 1295.000],
  ["TopMetal1", 630.080, 95.000],
  ["TopMetal1", 630.080, 195.000],
  ["TopMetal1", 630.080, 295.000],
  ["TopMetal1", 630.080, 395.000],
  ["TopMetal1", 630.080, 495.000],
  ["TopMetal1", 630.080, 595.000],
  ["TopMetal1", 630.080, 695.000],
  ["TopMetal1", 630.080, 795.000],
  ["TopMetal1", 630.080, 895.000],
  ["TopMetal1", 630.080, 995.000],
  ["TopMetal1", 630.080, 1095.000],
  ["TopMetal1", 630.080, 1195.000],
  ["TopMetal1", 630.080, 1295.000],
  ["TopMetal1", 690.080, 95.000],
  ["TopMetal1", 690.080, 195.000],
  ["TopMetal1", 690.080, 295.000],
  ["TopMetal1", 690.080, 395.000],
  ["TopMetal1", 690.080, 495.000],
  ["TopMetal1", 690.080, 595.000],
  ["TopMetal1", 690.080, 695.000],
  ["TopMetal1", 690.080, 795.000],
  ["TopMetal1", 690.080, 895.000],
  ["TopMetal1", 690.080, 995.000],
  ["TopMetal1", 690.080, 1095.000],
  ["TopMetal1", 690.080, 1195.000],
  ["TopMetal1", 690.080, 1295.000],
  ["TopMetal1", 750.080, 95.000],
  ["TopMetal1", 750.080, 195.000],
  ["TopMetal1", 750.080, 295.000],
  ["TopMetal1", 750.080, 395.000],
  ["TopMetal1", 750.080, 495.000],
  ["TopMetal1", 750.080, 595.000],
  ["TopMetal1", 750.080, 695.000],
  ["TopMetal1", 750.080, 795.000],
  ["TopMetal1", 750.080, 895.000],
  ["TopMetal1", 750.080, 995.000],
  ["TopMetal1", 750.080, 1095.000],
  ["TopMetal1", 750.080, 1195.000],
  ["TopMetal1", 750.080, 1295.000],
  ["TopMetal1", 810.080, 95.000],
  ["TopMetal1", 810.080, 195.000],
  ["TopMetal1", 810.080, 295.000],
  ["TopMetal1", 810.080, 395.000],
  ["TopMetal1", 810.080, 495.000],
  ["TopMetal1", 810.080, 595.000],
  ["TopMetal1", 810.080, 695.000],
  ["TopMetal1", 810.080, 795.000],
  ["TopMetal1", 810.080, 895.000],
  ["TopMetal1", 810.080, 995.000],
  ["TopMetal1", 810.080, 1095.000],
  ["TopMetal1", 810.080, 1195.000],
  ["TopMetal1", 810.080, 1295.000],
  ["TopMetal1", 870.080, 95.000],
  ["TopMetal1", 870.080, 195.000],
  ["TopMetal1", 870.080, 295.000],
  ["TopMetal1", 870.080, 395.000],
  ["TopMetal1", 870.080, 495.000],
  ["TopMetal1", 870.080, 595.000],
  ["TopMetal1", 870.080, 695.000],
  ["TopMetal1", 870.080, 795.000],
  ["TopMetal1", 870.080, 895.000],
  ["TopMetal1", 870.080, 995.000],
  ["TopMetal1", 870.080, 1095.000],
  ["TopMetal1", 870.080, 1195.000],
  ["TopMetal1", 870.080, 1295.000],
  ["TopMetal1", 930.080, 95.000],
  ["TopMetal1", 930.080, 195.000],
  ["TopMetal1", 930.080, 295.000],
  ["TopMetal1", 930.080, 395.000],
  ["TopMetal1", 930.080, 495.000],
  ["TopMetal1", 930.080, 595.000],
  ["TopMetal1", 930.080, 695.000],
  ["TopMetal1", 930.080, 795.000],
  ["TopMetal1", 930.080, 895.000],
  ["TopMetal1", 930.080, 995.000],
  ["TopMetal1", 930.080, 1095.000],
  ["TopMetal1", 930.080, 1195.000],
  ["TopMetal1", 930.080, 1295.000],
  ["TopMetal1", 990.080, 95.000],
  ["TopMetal1", 990.080, 195.000],
  ["TopMetal1", 990.080, 295.000],
  ["TopMetal1", 990.080, 395.000],
  ["TopMetal1", 990.080, 495.000],
  ["TopMetal1", 990.080, 595.000],
  ["TopMetal1", 990.080, 695.000],
  ["TopMetal1", 990.080, 795.000],
  ["TopMetal1", 990.080, 895.000],
  ["TopMetal1", 990.080, 995.000],
  ["TopMetal1", 990.080, 1095.000],
  ["TopMetal1", 990.080, 1195.000],
  ["TopMetal1", 990.080, 1295.000],
  ["TopMetal1", 1050.080, 95.000],
  ["TopMetal1", 1050.080, 195.000],
  ["TopMetal1", 1050.080, 295.000],
  ["TopMetal1", 1050.080, 395.000],
  ["TopMetal1", 1050.080, 495.000],
  ["TopMetal1", 1050.080, 595.000],
  ["TopMetal1", 1050.080, 695.000],
  ["TopMetal1", 1050.080, 795.000],
  ["TopMetal1", 1050.080, 895.000],
  ["TopMetal1", 1050.080, 995.000],
  ["TopMetal1", 1050.080, 1095.000],
  ["TopMetal1", 1050.080, 1195.000],
  ["TopMetal1", 1050.080, 1295.000],
  ["TopMetal1", 1110.080, 95.000],
  ["TopMetal1", 1110.080, 195.000],
  ["TopMetal1", 1110.080, 295.000],
  ["TopMetal1", 1110.080, 395.000],
  ["TopMetal1", 1110.080, 495.000],
  ["TopMetal1", 1110.080, 595.000],
  ["TopMetal1", 1110.080, 695.000],
  ["TopMetal1", 1110.080, 795.000],
  ["TopMetal1", 1110.080, 895.000],
  ["TopMetal1", 1110.080, 995.000],
  ["TopMetal1", 1110.080, 1095.000],
  ["TopMetal1", 1110.080, 1195.000],
  ["TopMetal1", 1110.080, 1295.000],
  ["TopMetal1", 1170.080, 95.000],
  ["TopMetal1", 1170.080, 195.000],
  ["TopMetal1", 1170.080, 295.000],
  ["TopMetal1", 1170.080, 395.000],
  ["TopMetal1", 1170.080, 495.000],
  ["TopMetal1", 1170.080, 595.000],
  ["TopMetal1", 1170.080, 695.000],
  ["TopMetal1", 1170.080, 795.000],
  ["TopMetal1", 1170.080, 895.000],
  ["TopMetal1", 1170.080, 995.000],
  ["TopMetal1", 1170.080, 1095.000],
  ["TopMetal1", 1170.080, 1195.000],
  ["TopMetal1", 1170.080, 1295.000],
  ["TopMetal1", 1230.080, 95.000],
  ["TopMetal1", 1230.080, 195.000],
  ["TopMetal1", 1230.080, 295.000],
  ["TopMetal1", 1230.080, 395.000],
  ["TopMetal1", 1230.080, 495.000],
  ["TopMetal1", 1230.080, 595.000],
  ["TopMetal1", 1230.080, 695.000],
  ["TopMetal1", 1230.080, 795.000],
  ["TopMetal1", 1230.080, 895.000],
  ["TopMetal1", 1230.080, 995.000],
  ["TopMetal1", 1230.080, 1095.000],
  ["TopMetal1", 1230.080, 1195.000],
  ["TopMetal1", 1230.080, 1295.000],
  ["TopMetal1", 1290.080, 95.000],
  ["TopMetal1", 1290.080, 195.000],
  ["TopMetal1", 1290.080, 295.000],
  ["TopMetal1", 1290.080, 395.000],
  ["TopMetal1", 1290.080, 495.000],
  ["TopMetal1", 1290.080, 595.000],
  ["TopMetal1", 1290.080, 695.000],
  ["TopMetal1", 1290.080, 795.000],
  ["TopMetal1", 1290.080, 895.000],
  ["TopMetal1", 1290.080, 995.000],
  ["TopMetal1", 1290.080, 1095.000],
  ["TopMetal1", 1290.080, 1195.000],
  ["TopMetal1", 1290.080, 1295.000],
  ["TopMetal1", 1350.080, 95.000],
  ["TopMetal1", 1350.080, 195.000],
  ["TopMetal1", 1350.080, 295.000],
  ["TopMetal1", 1350.080, 395.000],
  ["TopMetal1", 1350.080, 495.000],
  ["TopMetal1", 1350.080, 595.000],
  ["TopMetal1", 1350.080, 695.000],
  ["TopMetal1", 1350.080, 795.000],
  ["TopMetal1", 1350.080, 895.000],
  ["TopMetal1", 1350.080, 995.000],
  ["TopMetal1", 1350.080, 1095.000],
  ["TopMetal1", 1350.080, 1195.000],
  ["TopMetal1", 1350.080, 1295.000],
  ["TopMetal1", 1410.080, 95.000],
  ["TopMetal1", 1410.080, 195.000],
  ["TopMetal1", 1410.080, 295.000],
  ["TopMetal1", 1410.080, 395.000],
  ["TopMetal1", 1410.080, 495.000],
  ["TopMetal1", 1410.080, 595.000],
  ["TopMetal1", 1410.080, 695.000],
  ["TopMetal1", 1410.080, 795.000],
  ["TopMetal1", 1410.080, 895.000],
  ["TopMetal1", 1410.080, 995.000],
  ["TopMetal1", 1410.080, 1095.000],
  ["TopMetal1", 1410.080, 1195.000],
  ["TopMetal1", 1410.080, 1295.000],
  ["TopMetal1", 1470.080, 95.000],
  ["TopMetal1", 1470.080, 195.000],
  ["TopMetal1", 1470.080, 295.000],
  ["TopMetal1", 1470.080, 395.000],
  ["TopMetal1", 1470.080, 495.000],
  ["TopMetal1", 1470.080, 595.000],
  ["TopMetal1", 1470.080, 695.000],
  ["TopMetal1", 1470.080, 795.000],
  ["TopMetal1", 1470.080, 895.000],
  ["TopMetal1", 1470.080, 995.000],
  ["TopMetal1", 1470.080, 1095.000],
  ["TopMetal1", 1470.080, 1195.000],
  ["TopMetal1", 1470.080, 1295.000],
  ["TopMetal1", 1530.080, 95.000],
  ["TopMetal1", 1530.080, 195.000],
  ["TopMetal1", 1530.080, 295.000],
  ["TopMetal1", 1530.080, 395.000],
  ["TopMetal1", 1530.080, 495.000],
  ["TopMetal1", 1530.080, 595.000],
  ["TopMetal1", 1530.080, 695.000],
  ["TopMetal1", 1530.080, 795.000],
  ["TopMetal1", 1530.080, 895.000],
  ["TopMetal1", 1530.080, 995.000],
  ["TopMetal1", 1530.080, 1095.000],
  ["TopMetal1", 1530.080, 1195.000],
  ["TopMetal1", 1530.080, 1295.000],
  ["TopMetal1", 1590.080, 95.000],
  ["TopMetal1", 1590.080, 195.000],
  ["TopMetal1", 1590.080, 295.000],
  ["TopMetal1", 1590.080, 395.000],
  ["TopMetal1", 1590.080, 495.000],
  ["TopMetal1", 1590.080, 595.000],
  ["TopMetal1", 1590.080, 695.000],
  ["TopMetal1", 1590.080, 795.000],
  ["TopMetal1", 1590.080, 895.000],
  ["TopMetal1", 1590.080, 995.000],
  ["TopMetal1", 1590.080, 1095.000],
  ["TopMetal1", 1590.080, 1195.000],
  ["TopMetal1", 1590.080, 1295.000],
  ["TopMetal1", 1650.080, 95.000],
  ["TopMetal1", 1650.080, 195.000],
  ["TopMetal1", 1650.080, 295.000],
  ["TopMetal1", 1650.080, 395.000],
  ["TopMetal1", 1650.080, 495.000],
  ["TopMetal1", 1650.080, 595.000],
  ["TopMetal1", 1650.080, 695.000],
  ["TopMetal1", 1650.080, 795.000],
  ["TopMetal1", 1650.080, 895.000],
  ["TopMetal1", 1650.080, 995.000],
  ["TopMetal1", 1650.080, 1095.000],
  ["TopMetal1", 1650.080, 1195.000],
  ["TopMetal1", 1650.080, 1295.000],
  ["TopMetal1", 1710.080, 95.000],
  ["TopMetal1", 1710.080, 195.000],
  ["TopMetal1", 1710.080, 295.000],
  ["TopMetal1", 1710.080, 395.000],
  ["TopMetal1", 1710.080, 495.000],
  ["TopMetal1", 1710.080, 595.000],
  ["TopMetal1", 1710.080, 695.000],
  ["TopMetal1", 1710.080, 795.000],
  ["TopMetal1", 1710.080, 895.000],
  ["TopMetal1", 1710.080, 995.000],
  ["TopMetal1", 1710.080, 1095.000],
  ["TopMetal1", 1710.080, 1195.000],
  ["TopMetal1", 1710.080, 1295.000],
  ["TopMetal1", 1770.080, 95.000],
  ["TopMetal1", 1770.080, 195.000],
  ["TopMetal1", 1770.080, 295.000],
  ["TopMetal1", 1770.080, 395.000],
  ["TopMetal1", 1770.080, 495.000],
  ["TopMetal1", 1770.080, 595.000],
  ["TopMetal1", 1770.080, 695.000],
  ["TopMetal1", 1770.080, 795.000],
  ["TopMetal1", 1770.080, 895.000],
  ["TopMetal1", 1770.080, 995.000],
  ["TopMetal1", 1770.080, 1095.000],
  ["TopMetal1", 1770.080, 1195.000],
  ["TopMetal1", 1770.080, 1295.000],
  ["TopMetal1", 1830.080, 95.000],
  ["TopMetal1", 1830.080, 195.000],
  ["TopMetal1", 1830.080, 295.000],
  ["TopMetal1", 1830.080, 395.000],
  ["TopMetal1", 1830.080, 495.000],
  ["TopMetal1", 1830.080, 595.000],
  ["TopMetal1", 1830.080, 695.000],
  ["TopMetal1", 1830.080, 795.000],
  ["TopMetal1", 1830.080, 895.000],
  ["TopMetal1", 1830.080, 995.000],
  ["TopMetal1", 1830.080, 1095.000],
  ["TopMetal1", 1830.080, 1195.000],
  ["TopMetal1", 1830.080, 1295.000],
  ["TopMetal1", 1890.080, 95.000],
  ["TopMetal1", 1890.080, 195.000],
  ["TopMetal1", 1890.080, 295.000],
  ["TopMetal1", 1890.080, 395.000],
  ["TopMetal1", 1890.080, 495.000],
  ["TopMetal1", 1890.080, 595.000],
  ["TopMetal1", 1890.080, 695.000],
  ["TopMetal1", 1890.080, 795.000],
  ["TopMetal1", 1890.080, 895.000],
  ["TopMetal1", 1890.080, 995.000],
  ["TopMetal1", 1890.080, 1095.000],
  ["TopMetal1", 1890.080, 1195.000],
  ["TopMetal1", 1890.080, 1295.000],
  ["TopMetal1", 1950.080, 95.000],
  ["TopMetal1", 1950.080, 195.000],
  ["TopMetal1", 1950.080, 295.000],
  ["TopMetal1", 1950.080, 395.000],
  ["TopMetal1", 1950.080, 495.000],
  ["TopMetal1", 1950.080, 595.000],
  ["TopMetal1", 1950.080, 695.000],
  ["TopMetal1", 1950.080, 795.000],
  ["TopMetal1", 1950.080, 895.000],
  ["TopMetal1", 1950.080, 995.000],
  ["TopMetal1", 1950.080, 1095.000],
  ["TopMetal1", 1950.080, 1195.000],
  ["TopMetal1", 1950.080, 1295.000],
]
