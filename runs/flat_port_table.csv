check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,488.9,hin_data[197],func SS,297.7,183.4,600,302.3,0
setup,u_engine0,hout_*,514,338.3,hout_data[83],func SS,450.5,181.2,590,139.5,0
setup,u_engine0,cfg_* in,14,565.6,cfg_freeze,func SS,243.0,161.4,490,247.0,0
setup,u_engine0,cfg_* out,33,493.7,cfg_ring_valid,func SS,303.8,172.5,640,336.2,0
setup,u_engine0,rst_n,1,649.2,rst_n,func SS,168.7,152.1,250,81.3,0
setup,u_engine0,scan in,4,375.6,scan_in[1],func SS,413.4,180.9,620,206.6,0
setup,u_engine0,scan_out,4,340.4,scan_out[1],func SS,375.1,239.7,540,164.9,0
setup,u_engine1,hin_*,514,355.2,hin_data[462],func SS,445.4,169.4,600,154.6,0
setup,u_engine1,hout_*,514,493.1,hout_valid,func SS,298.7,178.2,590,291.3,0
setup,u_engine1,cfg_* in,14,487.9,cfg_freeze,func SS,294.4,187.6,490,195.6,0
setup,u_engine1,cfg_* out,33,346.5,cfg_ring_valid,func SS,454.5,169.0,640,185.5,0
setup,u_engine1,rst_n,1,652.6,rst_n,func SS,161.9,155.6,250,88.1,0
setup,u_engine1,scan in,4,314.4,scan_in[2],func SS,504.8,150.8,620,115.2,0
setup,u_engine1,scan_out,4,329.5,scan_out[0],func SS,392.0,229.1,540,148.0,0
setup,u_engine2,hin_*,514,543.3,hin_data[134],func SS,249.4,162.6,600,350.6,0
setup,u_engine2,hout_*,514,283.7,hout_valid,func SS,462.0,188.7,590,128.0,0
setup,u_engine2,cfg_* in,14,468.7,cfg_freeze,func SS,326.5,174.7,490,163.5,0
setup,u_engine2,cfg_* out,33,225.2,cfg_ring_valid,func SS,578.8,165.9,640,61.2,0
setup,u_engine2,rst_n,1,645.4,rst_n,func SS,169.5,155.1,250,80.5,0
setup,u_engine2,scan in,4,359.6,scan_in[1],func SS,413.8,196.6,620,206.2,0
setup,u_engine2,scan_out,4,342.3,scan_out[2],func SS,353.0,274.6,540,187.0,0
setup,u_engine3,hin_*,514,326.8,hin_data[160],func SS,463.9,140.4,600,136.1,0
setup,u_engine3,hout_*,450,332.5,hout_data[4],func SS,459.4,178.1,590,130.6,0
setup,u_engine3,cfg_* in,14,616.9,cfg_ring_read,func SS,184.0,158.5,490,306.0,0
setup,u_engine3,cfg_* out,33,631.2,cfg_ring_valid,func SS,176.5,162.2,640,463.5,0
setup,u_engine3,rst_n,1,639.0,rst_n,func SS,181.5,149.5,250,68.5,0
setup,u_engine3,scan in,4,397.8,scan_in[3],func SS,391.5,180.7,620,228.5,0
setup,u_engine3,scan_out,4,370.0,scan_out[2],func SS,319.5,280.5,540,220.5,0
hold,u_engine0,hin_*,450,38.9,hin_data[85],func FF,6.4,42.7,0,6.4,0
hold,u_engine0,hout_*,514,42.9,hout_data[86],func SS,-6.0,89.0,-15,9.0,0
hold,u_engine0,cfg_* in,14,36.3,cfg_ring_address[5],func FF,5.1,40.3,0,5.1,0
hold,u_engine0,cfg_* out,33,54.7,cfg_ring_data[0],func FF,35.0,27.7,-15,50.0,0
hold,u_engine0,rst_n,1,47.7,rst_n,func FF,14.8,41.0,0,14.8,0
hold,u_engine0,scan in,4,145.2,scan_in[3],func FF,85.6,73.2,0,85.6,0
hold,u_engine0,scan_out,4,155.9,scan_out[0],func FF,112.7,51.2,0,112.7,0
hold,u_engine1,hin_*,514,57.4,hin_data[65],func FF,15.8,49.6,0,15.8,0
hold,u_engine1,hout_*,514,27.6,hout_data[75],func SS,-16.8,79.6,-15,-1.8,31
hold,u_engine1,cfg_* in,14,57.8,cfg_ring_read,func FF,24.7,41.0,0,24.7,0
hold,u_engine1,cfg_* out,33,56.3,cfg_ring_data[0],func FF,35.8,28.5,-15,50.8,0
hold,u_engine1,rst_n,1,48.2,rst_n,func FF,15.0,41.2,0,15.0,0
hold,u_engine1,scan in,4,176.8,scan_in[1],func FF,126.9,73.4,0,126.9,0
hold,u_engine1,scan_out,4,198.1,scan_out[1],func FF,146.1,59.9,0,146.1,0
hold,u_engine2,hin_*,514,48.6,hin_data[401],func FF,14.7,43.3,0,14.7,0
hold,u_engine2,hout_*,514,52.7,hout_data[5],func SS,21.7,84.5,-15,36.7,0
hold,u_engine2,cfg_* in,14,46.5,cfg_ring_address[7],func FF,14.7,39.9,0,14.7,0
hold,u_engine2,cfg_* out,33,60.2,cfg_ring_data[0],func FF,40.4,27.8,-15,55.4,0
hold,u_engine2,rst_n,1,49.9,rst_n,func FF,17.1,40.7,0,17.1,0
hold,u_engine2,scan in,4,146.5,scan_in[3],func FF,99.7,54.8,0,99.7,0
hold,u_engine2,scan_out,4,188.7,scan_out[0],func FF,146.1,50.6,0,146.1,0
hold,u_engine3,hin_*,514,50.4,hin_data[506],func FF,16.7,43.0,0,16.7,0
hold,u_engine3,hout_*,450,39.1,hout_data[192],func SS,-5.9,67.7,-15,9.1,0
hold,u_engine3,cfg_* in,14,36.4,cfg_offset[3],func FF,5.7,38.7,0,5.7,0
hold,u_engine3,cfg_* out,33,37.9,cfg_ring_data[28],func SS,-1.6,62.6,-15,13.4,0
hold,u_engine3,rst_n,1,52.1,rst_n,func FF,20.1,40.0,0,20.1,0
hold,u_engine3,scan in,4,103.9,scan_in[0],func FF,55.2,56.7,0,55.2,0
hold,u_engine3,scan_out,4,170.4,scan_out[3],func FF,124.1,58.3,0,124.1,0
