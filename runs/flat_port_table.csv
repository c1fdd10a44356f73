check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,474.2,hin_data[191],func SS,279.7,156.5,600,320.3,0
setup,u_engine0,hout_*,514,333.3,hout_data[68],func SS,426.9,204.8,590,163.1,0
setup,u_engine0,cfg_* in,14,557.7,cfg_freeze,func SS,229.4,182.9,490,260.6,0
setup,u_engine0,cfg_* out,33,551.6,cfg_ring_valid,func SS,261.7,156.7,640,378.3,0
setup,u_engine0,rst_n,1,650.9,rst_n,func SS,169.5,149.6,250,80.5,0
setup,u_engine0,scan in,4,381.1,scan_in[1],func SS,417.0,171.9,620,203.0,0
setup,u_engine0,scan_out,4,317.6,scan_out[3],func SS,415.4,237.0,540,124.6,0
setup,u_engine1,hin_*,514,310.2,hin_data[74],func SS,431.0,228.9,600,169.0,0
setup,u_engine1,hout_*,514,466.1,hout_valid,func SS,269.9,234.0,590,320.1,0
setup,u_engine1,cfg_* in,14,438.5,cfg_freeze,func SS,339.2,192.3,490,150.8,0
setup,u_engine1,cfg_* out,33,308.5,cfg_ring_valid,func SS,465.8,159.4,640,174.2,0
setup,u_engine1,rst_n,1,639.8,rst_n,func SS,164.2,165.9,250,85.8,0
setup,u_engine1,scan in,4,313.7,scan_in[3],func SS,476.2,180.0,620,143.8,0
setup,u_engine1,scan_out,4,261.5,scan_out[3],func SS,469.5,238.9,540,70.5,0
setup,u_engine2,hin_*,514,520.3,hin_data[393],func SS,252.1,184.2,600,347.9,0
setup,u_engine2,hout_*,514,233.1,hout_valid,func SS,503.8,233.1,590,86.2,0
setup,u_engine2,cfg_* in,14,447.7,cfg_freeze,func SS,349.8,172.5,490,140.2,0
setup,u_engine2,cfg_* out,33,326.2,cfg_ring_valid,func SS,452.6,174.9,640,187.4,0
setup,u_engine2,rst_n,1,637.7,rst_n,func SS,174.3,158.0,250,75.7,0
setup,u_engine2,scan in,4,332.1,scan_in[2],func SS,446.2,191.7,620,173.8,0
setup,u_engine2,scan_out,4,390.6,scan_out[3],func SS,335.6,237.3,540,204.4,0
setup,u_engine3,hin_*,514,307.8,hin_data[16],func SS,439.2,223.0,600,160.8,0
setup,u_engine3,hout_*,450,419.9,hout_data[381],func SS,356.1,185.1,590,233.9,0
setup,u_engine3,cfg_* in,14,618.4,cfg_ring_address[2],func SS,177.4,174.2,490,312.6,0
setup,u_engine3,cfg_* out,33,656.5,cfg_ring_valid,func SS,162.3,151.2,640,477.7,0
setup,u_engine3,rst_n,1,644.9,rst_n,func SS,178.9,146.2,250,71.1,0
setup,u_engine3,scan in,4,383.3,scan_in[1],func SS,393.6,193.1,620,226.4,0
setup,u_engine3,scan_out,4,399.8,scan_out[3],func SS,296.4,237.6,540,243.6,0
hold,u_engine0,hin_*,450,46.0,hin_data[113],func FF,8.5,50.7,0,8.5,0
hold,u_engine0,hout_*,514,79.5,hout_data[497],func FF,37.9,61.4,-15,52.9,0
hold,u_engine0,cfg_* in,14,42.3,cfg_ring_address[4],func FF,7.8,44.0,0,7.8,0
hold,u_engine0,cfg_* out,33,59.7,cfg_ring_data[0],func SS,0.9,87.5,-15,15.9,0
hold,u_engine0,rst_n,1,48.4,rst_n,func FF,17.0,39.4,0,17.0,0
hold,u_engine0,scan in,4,146.8,scan_in[3],func FF,97.7,72.7,0,97.7,0
hold,u_engine0,scan_out,4,168.4,scan_out[2],func FF,109.8,66.7,0,109.8,0
hold,u_engine1,hin_*,514,59.1,hin_data[69],func FF,14.9,52.2,0,14.9,0
hold,u_engine1,hout_*,514,56.4,hout_data[467],func SS,11.7,100.2,-15,26.7,0
hold,u_engine1,cfg_* in,14,50.4,cfg_ring_read,func FF,13.9,44.5,0,13.9,0
hold,u_engine1,cfg_* out,33,99.4,cfg_ring_data[0],func FF,70.4,37.0,-15,85.4,0
hold,u_engine1,rst_n,1,48.5,rst_n,func FF,13.8,42.8,0,13.8,0
hold,u_engine1,scan in,4,158.8,scan_in[1],func FF,107.9,58.9,0,107.9,0
hold,u_engine1,scan_out,4,216.4,scan_out[0],func FF,138.3,86.6,0,138.3,0
hold,u_engine2,hin_*,514,33.0,hin_data[389],func FF,-1.3,48.9,0,-1.3,4
hold,u_engine2,hout_*,514,81.1,hout_data[40],func FF,48.2,40.9,-15,63.2,0
hold,u_engine2,cfg_* in,14,42.1,cfg_ring_address[6],func FF,8.1,42.0,0,8.1,0
hold,u_engine2,cfg_* out,33,110.6,cfg_ring_data[1],func FF,75.6,43.5,-15,90.6,0
hold,u_engine2,rst_n,1,51.0,rst_n,func FF,17.6,41.4,0,17.6,0
hold,u_engine2,scan in,4,157.6,scan_in[3],func FF,111.1,54.5,0,111.1,0
hold,u_engine2,scan_out,4,205.5,scan_out[0],func FF,134.6,81.8,0,134.6,0
hold,u_engine3,hin_*,514,52.4,hin_data[504],func FF,14.4,50.0,0,14.4,0
hold,u_engine3,hout_*,450,54.3,hout_data[200],func SS,23.7,74.8,-15,38.7,0
hold,u_engine3,cfg_* in,14,45.5,cfg_ring_address[1],func FF,10.8,42.7,0,10.8,0
hold,u_engine3,cfg_* out,33,55.6,cfg_ring_data[24],func SS,17.9,80.1,-15,32.9,0
hold,u_engine3,rst_n,1,54.8,rst_n,func FF,24.6,38.2,0,24.6,0
hold,u_engine3,scan in,4,135.9,scan_in[2],func FF,97.3,46.6,0,97.3,0
hold,u_engine3,scan_out,4,157.1,scan_out[2],func FF,96.4,68.7,0,96.4,0
