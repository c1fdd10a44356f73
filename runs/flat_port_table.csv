check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,496.6,hin_data[191],func SS,287.8,151.0,600,312.2,0
setup,u_engine0,hout_*,514,342.9,hout_data[71],func SS,417.6,208.6,590,172.4,0
setup,u_engine0,cfg_* in,14,531.6,cfg_freeze,func SS,260.2,178.2,490,229.8,0
setup,u_engine0,cfg_* out,33,562.8,cfg_ring_valid,func SS,248.6,158.6,640,391.4,0
setup,u_engine0,rst_n,1,646.7,rst_n,func SS,179.6,143.7,250,70.4,0
setup,u_engine0,scan in,4,396.0,scan_in[1],func SS,403.1,170.8,620,216.9,0
setup,u_engine0,scan_out,4,342.7,scan_out[3],func SS,387.9,239.4,540,152.1,0
setup,u_engine1,hin_*,514,310.5,hin_data[486],func SS,441.8,217.8,600,158.2,0
setup,u_engine1,hout_*,514,513.8,hout_valid,func SS,222.9,233.3,590,367.1,0
setup,u_engine1,cfg_* in,14,528.5,cfg_freeze,func SS,261.0,180.6,490,229.0,0
setup,u_engine1,cfg_* out,33,329.0,cfg_ring_valid,func SS,453.0,151.5,640,187.0,0
setup,u_engine1,rst_n,1,660.1,rst_n,func SS,168.0,141.9,250,82.0,0
setup,u_engine1,scan in,4,326.2,scan_in[1],func SS,463.9,179.9,620,156.1,0
setup,u_engine1,scan_out,4,322.6,scan_out[3],func SS,409.2,238.2,540,130.8,0
setup,u_engine2,hin_*,514,506.3,hin_data[393],func SS,282.4,181.3,600,317.6,0
setup,u_engine2,hout_*,514,262.9,hout_data[504],func SS,486.8,220.3,590,103.2,0
setup,u_engine2,cfg_* in,14,533.4,cfg_freeze,func SS,274.7,161.9,490,215.3,0
setup,u_engine2,cfg_* out,33,272.5,cfg_ring_valid,func SS,514.6,182.8,640,125.4,0
setup,u_engine2,rst_n,1,649.0,rst_n,func SS,176.5,144.4,250,73.5,0
setup,u_engine2,scan in,4,407.8,scan_in[0],func SS,416.3,145.9,620,203.7,0
setup,u_engine2,scan_out,4,347.3,scan_out[0],func SS,352.0,270.6,540,188.0,0
setup,u_engine3,hin_*,514,304.0,hin_start,func SS,447.5,164.2,600,152.5,0
setup,u_engine3,hout_*,450,379.2,hout_data[38],func SS,393.7,168.3,590,196.3,0
setup,u_engine3,cfg_* in,14,613.2,cfg_offset[0],func SS,182.8,174.1,490,307.2,0
setup,u_engine3,cfg_* out,33,663.3,cfg_ring_valid,func SS,155.4,151.3,640,484.6,0
setup,u_engine3,rst_n,1,664.2,rst_n,func SS,161.1,144.7,250,88.9,0
setup,u_engine3,scan in,4,361.7,scan_in[1],func SS,413.4,194.9,620,206.6,0
setup,u_engine3,scan_out,4,350.3,scan_out[3],func SS,380.9,238.8,540,159.1,0
hold,u_engine0,hin_*,450,43.8,hin_data[73],func FF,8.2,54.4,0,8.2,0
hold,u_engine0,hout_*,514,80.8,hout_data[508],func SS,39.0,144.1,-15,54.0,0
hold,u_engine0,cfg_* in,14,56.4,cfg_ring_address[4],func FF,19.8,44.7,0,19.8,0
hold,u_engine0,cfg_* out,33,55.3,cfg_ring_data[0],func SS,-4.5,90.1,-15,10.5,0
hold,u_engine0,rst_n,1,57.5,rst_n,func FF,26.5,39.0,0,26.5,0
hold,u_engine0,scan in,4,152.4,scan_in[2],func FF,112.2,48.2,0,112.2,0
hold,u_engine0,scan_out,4,176.1,scan_out[0],func FF,105.3,89.5,0,105.3,0
hold,u_engine1,hin_*,514,67.9,hin_data[70],func FF,23.2,52.7,0,23.2,0
hold,u_engine1,hout_*,514,50.5,hout_data[352],func SS,-13.8,112.4,-15,1.2,0
hold,u_engine1,cfg_* in,14,59.2,cfg_ring_read,func FF,23.4,43.8,0,23.4,0
hold,u_engine1,cfg_* out,33,66.7,cfg_ring_data[0],func FF,37.1,37.5,-15,52.1,0
hold,u_engine1,rst_n,1,49.7,rst_n,func FF,21.7,36.0,0,21.7,0
hold,u_engine1,scan in,4,164.8,scan_in[3],func FF,128.6,44.2,0,128.6,0
hold,u_engine1,scan_out,4,216.2,scan_out[2],func FF,156.0,68.2,0,156.0,0
hold,u_engine2,hin_*,514,50.4,hin_data[502],func FF,14.9,54.7,0,14.9,0
hold,u_engine2,hout_*,514,76.6,hout_data[5],func FF,40.0,48.1,-15,55.0,0
hold,u_engine2,cfg_* in,14,52.5,cfg_ring_address[6],func FF,17.7,42.8,0,17.7,0
hold,u_engine2,cfg_* out,33,97.2,cfg_ring_data[0],func FF,60.0,45.2,-15,75.0,0
hold,u_engine2,rst_n,1,54.2,rst_n,func FF,23.5,38.7,0,23.5,0
hold,u_engine2,scan in,4,137.0,scan_in[3],func FF,93.6,51.4,0,93.6,0
hold,u_engine2,scan_out,4,197.2,scan_out[1],func FF,136.4,68.8,0,136.4,0
hold,u_engine3,hin_*,514,54.8,hin_data[503],func FF,17.9,50.2,0,17.9,0
hold,u_engine3,hout_*,450,56.3,hout_data[193],func SS,26.3,79.2,-15,41.3,0
hold,u_engine3,cfg_* in,14,48.5,cfg_ring_address[5],func FF,13.8,42.7,0,13.8,0
hold,u_engine3,cfg_* out,33,45.5,cfg_ring_data[11],func SS,-12.2,82.8,-15,2.8,0
hold,u_engine3,rst_n,1,49.2,rst_n,func FF,18.5,38.7,0,18.5,0
hold,u_engine3,scan in,4,147.3,scan_in[3],func FF,103.4,61.2,0,103.4,0
hold,u_engine3,scan_out,4,165.2,scan_out[0],func FF,103.8,85.2,0,103.8,0
